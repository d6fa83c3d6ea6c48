# =============================================================================
# gating_checks.tcl : clock-gating checks of the glitch-free mux gates
# =============================================================================

source flow/settings.tcl

# One corner per session, with only its libraries loaded
set database  [setting GATING_DATABASE $build_dir/final.odb]
set corner    [setting GATING_CORNER slow]
set mode      [setting GATING_MODE fast]
set report    [setting GATING_REPORT $build_dir/reports/gating_${mode}_$corner.txt]
set extracted [setting GATING_EXTRACTED $build_dir/reports/gating_checks.spef]
set reuse     [setting GATING_REUSE_EXTRACTION 0]
set change    [setting GATING_CHANGE ""]

proc stop {message} {
  puts "gating_checks: $::mode: $::corner: $message"
  exit 1
}

if {$corner ni $corner_names} {
  stop "unknown corner '$corner'"
}
if {![file exists $database]} {
  stop "no database '$database'"
}

# -----------------------------------------------------------------------------
# Design at one corner, extracted
# -----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach lef [macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $database

# Routed databases are extracted and scaled by the corner's wire factor,
# placed ones estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  if {!$reuse || ![file exists $extracted]} {
    file mkdir [file dirname $extracted]
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $extracted
  }
  set scaled [file rootname $report]_rc.spef
  exec [setting PYTHON_EXE python3] scripts/spef_corner.py $extracted $scaled $wire_factor($corner)
}

# -----------------------------------------------------------------------------
# Checks of one mode
# -----------------------------------------------------------------------------

# The selected input's gate of each mux carries a setup and a hold check of
# its enable against the clock that it gates. In scan mode the fast enables
# are held high by scan_mode, so those gates have no check.
set gates {
  fast    u_gate_a
  slow    u_gate_b
  shift   u_gate_a
  capture u_gate_a
}
if {![dict exists $gates $mode]} {
  stop "unknown mode"
}
set gate [dict get $gates $mode]
set ::clock_tree_built 1
read_sdc constraints/margilan_rve_$mode.sdc
if {$change ne ""} {
  read_sdc $change
}
if {$routed} {
  read_spef $scaled
} else {
  set ::env(MIN_ROUTING_LAYER) $min_route_layer
  set ::env(MAX_ROUTING_LAYER) $max_route_layer
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_estimate_layer
  estimate_parasitics -placement
}

set row_format "%-8s %-6s %-20s %-18s %9s %9s  %s"
set lines {}
set missing 0
foreach mux {u_core_mux u_smp_mux} {
  set pin [get_pins u_clocks.$mux.$gate.u_cell/B]
  set slack(max) -
  set slack(min) -
  set start -
  set clock -
  foreach side {max min} {
    foreach path_end [find_timing_paths -to $pin -path_delay $side] {
      set slack($side) [format %.3f [get_property $path_end slack]]
      set start [get_full_name [get_property $path_end startpoint]]
      set clock [get_property [get_property $path_end endpoint_clock] full_name]
    }
  }
  if {($slack(max) eq "-" || $slack(min) eq "-") && $mode ni {shift capture}} {
    incr missing
  }
  lappend lines [format $row_format $mode $corner $mux.$gate $clock $slack(max) $slack(min) $start]
}

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
foreach line $lines {
  puts "gating_checks: $line"
}
if {$missing} {
  stop "$missing selected gates without a setup and a hold check"
}
exit 0
