# =============================================================================
# slack.tcl : setup and hold slack table of the back-end stages
# =============================================================================

# WNS and TNS of setup and hold at both corners, in ns
proc slack_rows {step mode} {
  set rows {}
  foreach corner $::corner_names {
    set scene [sta::find_scene $corner]
    set values {}
    foreach side {max min} {
      lappend values [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
      lappend values [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
    }
    lappend rows [format "%-8s %-8s %-6s %9.3f %10.3f %9.3f %10.3f" $step $mode $corner {*}$values]
  }
  return $rows
}

proc write_slack_table {path rows} {
  set channel [open $path w]
  puts $channel [format "%-8s %-8s %-6s %9s %10s %9s %10s" Step Mode Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
  puts $channel [join $rows "\n"]
  close $channel
  puts [join $rows "\n"]
}
