[[ord::get_db_block] findInst u_staging.u_sram_b1_m3.u_macro] setPlacementStatus PLACED
