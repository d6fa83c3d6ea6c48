# =============================================================================
# cut_clock_path.tcl : core mux OR without its fast input
# =============================================================================

set or_cell [[ord::get_db_block] findInst u_clocks.u_core_mux.u_or.u_cell]
[$or_cell findITerm A] disconnect
