# =============================================================================
# cut_clock_path.tcl : core mux output NAND without its fast input
# =============================================================================

set join_cell [[ord::get_db_block] findInst u_clocks.u_core_mux.u_join.u_cell]
[$join_cell findITerm A] disconnect
