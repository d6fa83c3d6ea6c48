# =============================================================================
# held_scan_enable.sdc : scan_en held by case analysis in shift
# =============================================================================

set_case_analysis 1 [get_ports scan_en]
