[[[ord::get_db_block] findInst u_clocking.u_core_rst_sync.u_stage0] findITerm VDD] disconnect
