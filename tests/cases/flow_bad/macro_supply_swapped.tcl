set pin [[[ord::get_db_block] findInst u_complete.u_sram.u_macro] findITerm VSS]
$pin disconnect
$pin connect [[ord::get_db_block] findNet VDD]
