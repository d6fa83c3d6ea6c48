# =============================================================================
# mode_repair.tcl : hold repair and slack report in one timing mode
# =============================================================================

source flow/common.tcl
source flow/slack.tcl

# Each mode is read in a session of its own, because case analysis and port
# delays of one mode can't be taken back before reading the next.
set mode       [setting FLOW_MODE fast]
set stage_in   [setting FLOW_STAGE_IN cts]
set stage_out  [setting FLOW_STAGE_OUT ""]
set parasitics [setting FLOW_PARASITICS placement]

load_stage $stage_in
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints $mode

proc update_parasitics {} {
  if {$::parasitics eq "extracted"} {
    set spef $::build_dir/${::stage_in}_$::mode.spef
    extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
    write_spef $spef
    foreach corner $::corner_names {
      set corner_spef $::build_dir/${::stage_in}_${::mode}_$corner.spef
      exec [setting PYTHON_EXE python3] scripts/spef_corner.py $spef $corner_spef $::wire_factor($corner)
      read_spef -corner $corner $corner_spef
    }
  } else {
    estimate_parasitics -placement
  }
}

update_parasitics
set rows [slack_rows [expr {$stage_out ne "" ? "before" : $stage_in}] $mode]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# The clock nets that only this mode uses (scan_clk to the three test
# muxes), then setup of the paths that only this mode times (the tester's
# resets through the scan bypass) and hold at both corners.
if {$stage_out ne ""} {
  set hold_margin 0.08
  repair_clock_nets
  repair_timing -setup -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose
  detailed_placement
  check_placement
  update_parasitics
  lappend rows {*}[slack_rows after $mode]
  save_stage $stage_out
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set stage [lindex [split [expr {$stage_out ne "" ? $stage_out : $stage_in}] _] 0]
set report $build_dir/reports/${stage}_$mode.txt
write_slack_table $report $rows
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
