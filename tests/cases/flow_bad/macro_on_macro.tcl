set inst [[ord::get_db_block] findInst u_addrgen.u_dsc_lo.u_macro]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + 9600}]
$inst setPlacementStatus FIRM
