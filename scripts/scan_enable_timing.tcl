# =============================================================================
# scan_enable_timing.tcl : scan_en timed at every test-enable pin
# =============================================================================

source flow/settings.tcl

# One corner per session, with only its libraries loaded
set database  [setting SCAN_ENABLE_DATABASE $build_dir/final.odb]
set corner    [setting SCAN_ENABLE_CORNER slow]
set report    [setting SCAN_ENABLE_REPORT $build_dir/reports/scan_enable_$corner.txt]
set extracted [setting SCAN_ENABLE_EXTRACTED $build_dir/reports/scan_enable.spef]
set reuse     [setting SCAN_ENABLE_REUSE_EXTRACTION 0]
set change    [setting SCAN_ENABLE_CHANGE ""]
set mode      shift

proc stop {message} {
  puts "scan_enable_timing: $::mode: $::corner: FAIL: $message"
  exit 1
}

if {$corner ni $corner_names} {
  stop "unknown corner '$corner'"
}
if {![file exists $database]} {
  stop "no database '$database'"
}

# -----------------------------------------------------------------------------
# Design at one corner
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

set ::clock_tree_built $routed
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

# -----------------------------------------------------------------------------
# Test-enable pins
# -----------------------------------------------------------------------------

# Every scan flop and every clock gate outside the glitch-free muxes takes
# scan_en on its SCE pin.
set pins {}
set flops 0
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  set iterm [$inst findITerm SCE]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  if {[$inst findITerm SCD] ne "NULL"} {
    incr flops
  } elseif {[string match sg13g2_*gcp_* [[$inst getMaster] getName]]} {
    if {[string match u_clocks.*_mux.* [$inst getName]]} continue
    incr gates
  } else {
    continue
  }
  lappend pins [get_pins [$inst getName]/SCE]
}
if {![llength $pins]} {
  stop "no scan flop or clock gate with a test enable"
}

# -----------------------------------------------------------------------------
# Setup and hold from scan_en
# -----------------------------------------------------------------------------

set start_port [get_ports scan_en]
foreach side {max min} {
  set timed($side) {}
  set worst($side) ""
  foreach path_end [find_timing_paths -from $start_port -to $pins -path_delay $side \
                      -group_path_count [expr {[llength $pins] + 1}] -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path_end endpoint]]
    dict set timed($side) $pin 1
    set slack [get_property $path_end slack]
    if {$worst($side) eq "" || $slack < [lindex $worst($side) 0]} {
      set worst($side) [list $slack $pin]
    }
  }
}

set untimed {}
foreach pin $pins {
  set name [get_full_name $pin]
  if {![dict exists $timed(max) $name] || ![dict exists $timed(min) $name]} {
    lappend untimed $name
  }
}

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [format "%-10s %8d" "scan flops" $flops]
puts $channel [format "%-10s %8d" "clock gates" $gates]
foreach side {max min} label {setup hold} {
  if {$worst($side) eq ""} {
    puts $channel [format "%-10s %8s" $label -]
  } else {
    puts $channel [format "%-10s %8.3f  %s" $label {*}$worst($side)]
  }
}
foreach name [lrange $untimed 0 19] {
  puts $channel "untimed    $name"
}
close $channel

set summary [format "%d scan flops and %d clock gates, %d timed" $flops $gates [expr {[llength $pins] - [llength $untimed]}]]
foreach side {max min} label {setup hold} {
  if {$worst($side) ne ""} {
    append summary [format ", worst %s slack %.3f ns at %s" $label {*}$worst($side)]
  }
}
puts "scan_enable_timing: $mode: $corner: $summary"
if {[llength $untimed]} {
  stop "[llength $untimed] of [llength $pins] test-enable pins without a setup and a hold check from scan_en, first [lindex $untimed 0]"
}
exit 0
