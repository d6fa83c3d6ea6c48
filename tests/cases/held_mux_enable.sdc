# =============================================================================
# held_mux_enable.sdc : core mux fast enable held by case analysis
# =============================================================================

set_case_analysis 1 [get_pins u_clocks.u_core_mux.u_gate_a.u_cell/B]
