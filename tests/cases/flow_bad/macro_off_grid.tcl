set inst [[ord::get_db_block] findInst u_staging.u_sram_b0_m1.u_macro]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 27}] $y
$inst setPlacementStatus FIRM
