# =============================================================================
# place.tcl : global placement, scan stitching and electrical repair
# =============================================================================

source flow/common.tcl
source flow/scan.tcl

load_stage floorplan
read_constraints fast

# scan_en is left free in the flow, so that its net is buffered and the shift
# paths get their hold repair. Sign-off holds it in every mode.
unset_case_analysis [get_ports scan_en]

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

global_placement -density $place_density -skip_io
save_stage global_place

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

stitch_scan_chains
global_connect
save_stage scan

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------

# Synthesis leaves one tie cell of each kind, so each load gets its own.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Port buffering and repair skip a net held by case analysis, so scan_mode is
# freed while its port and fanout are buffered.
# The margins cover what routing adds to long nets: sign-off read 329.8 fF
# on a scan-out net that the repair stage had read under 255 fF (run 14),
# 29% more.
unset_case_analysis [get_ports scan_mode]
buffer_ports
estimate_parasitics -placement
repair_design -cap_margin 30 -slew_margin 20
set_case_analysis 0 [get_ports scan_mode]

report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/place_drv.txt
report_worst_slack -max > $build_dir/reports/place_slack.txt
report_tns >> $build_dir/reports/place_slack.txt

save_stage place
