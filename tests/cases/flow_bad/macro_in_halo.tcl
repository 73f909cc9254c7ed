set inst [[ord::get_db_block] findInst u_xlate.u_sram.u_macro]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x - 1134}] $y
$inst setPlacementStatus FIRM
