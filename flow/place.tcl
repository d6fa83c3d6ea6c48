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

# Reset and scan enable trees
source flow/reset_tree.tcl
foreach net [reset_tree_nets] {
  puts "place: [$net getName] rebuilt as a tree of [reset_tree_build $net] levels"
}
puts "place: $reset_tree_count reset and scan enable tree buffers"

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

# Buffers sized for their load
# The repair inserts its fanout buffers at the smallest size, which left
# chains of sg13g2_buf_1 at up to 0.5 ns of slew on the worst setup paths.
# Each buffer above the slew target is stepped up until it meets it, and a
# second pass takes the drivers whose load grew in the first. Estimates are
# refreshed before each pass, because without that the slews read low in
# this session (the worst slack read 0.33 ns better than on the saved
# database).
set buffer_slew_target 0.2
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set resized 0
foreach pass {1 2} {
  estimate_parasitics -placement
  foreach buffer [get_cells -filter "ref_name =~ sg13g2_buf_*"] {
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    set size [lsearch $buffer_sizes [get_property $buffer ref_name]]
    while {[get_property $output slew_max] > $buffer_slew_target && $size < [llength $buffer_sizes] - 1} {
      incr size
      replace_cell $buffer [lindex [get_lib_cells */[lindex $buffer_sizes $size]] 0]
      incr resized
    }
  }
}
puts "place: $resized buffer size steps for the slew target"

report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/place_drv.txt
report_worst_slack -max > $build_dir/reports/place_slack.txt
report_tns >> $build_dir/reports/place_slack.txt

save_stage place
