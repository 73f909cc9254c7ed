set inst [[ord::get_db_block] findInst u_complete.u_sram.u_macro]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 54}] $y
$inst setPlacementStatus FIRM
