# =============================================================================
# duty_cycle.tcl : rise and fall delays along the muxed clock paths
# =============================================================================

source flow/settings.tcl

# One corner per session, with only its libraries loaded
set database  [setting DUTY_DATABASE $build_dir/final.odb]
set corner    [setting DUTY_CORNER slow]
set report    [setting DUTY_REPORT $build_dir/reports/duty_cycle_$corner.txt]
set extracted [setting DUTY_EXTRACTED [file rootname $report].spef]
set reuse     [setting DUTY_REUSE_EXTRACTION 0]
set change    [setting DUTY_CHANGE ""]

set failures {}
proc fail {message} {
  lappend ::failures $message
}

proc stop {message} {
  puts "duty_cycle: $::corner: $message"
  exit 1
}

if {$corner ni $corner_names} {
  stop "unknown corner '$corner'"
}
if {![file exists $database]} {
  stop "no database '$database'"
}

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------

# Each path runs from a clock port through the named cells, given by
# instance and output pin, to a tree root or an output port. Buffers and
# inverters between two named cells are found from the netlist. A point
# marked "measure" gets its predicted steady phases. The divider starts a
# clock of twice the period, whose edges both follow a rising clk_core. A
# point named load:PIN is the tree's first buffer on that pin's net, traced
# from that pin.
#   name       port        half period (ns)
set paths {
  core_fast  clk_core   3.5715 {
    u_clocks.u_core_test_mux.u_gate_functional Y    -
    u_clocks.u_core_test_mux.u_cell            Y    -
    u_clocks.u_core_mux.u_gate_a.u_cell        Y    -
    u_clocks.u_core_mux.u_join.u_cell          Y    measure
    load:u_clocks.u_core_mux.u_join.u_cell/Y   X    measure
  }
  core_slow  clk_core   7.143 {
    u_clocks.u_divider.u_cell                  Q_N  -
    u_clocks.u_core_mux.u_gate_b.u_cell        Y    -
    u_clocks.u_core_mux.u_join.u_cell          Y    measure
    load:u_clocks.u_core_mux.u_join.u_cell/Y   X    measure
  }
  smp_fast   clk_smp_f  5.0 {
    u_clocks.u_smp_test_mux.u_gate_functional  Y    -
    u_clocks.u_smp_test_mux.u_cell             Y    -
    u_clocks.u_smp_mux.u_gate_a.u_cell         Y    -
    u_clocks.u_smp_mux.u_join.u_cell           Y    measure
    adc_clk                                    -    measure
    load:u_clocks.u_smp_mux.u_join.u_cell/Y    X    measure
  }
  smp_slow   clk_smp_s  10.0 {
    u_clocks.u_smp_mux.u_gate_b.u_cell         Y    -
    u_clocks.u_smp_mux.u_join.u_cell           Y    measure
    adc_clk                                    -    measure
    load:u_clocks.u_smp_mux.u_join.u_cell/Y    X    measure
  }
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
set block [ord::get_db_block]

set ::env(MIN_ROUTING_LAYER) $min_route_layer
set ::env(MAX_ROUTING_LAYER) $max_route_layer
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer

# A trial change of cells, made in memory only
if {$change ne ""} {
  source $change
  set change_name [file tail $change]
} else {
  set change_name none
}

# -----------------------------------------------------------------------------
# Parasitics as the timed simulation takes them
# -----------------------------------------------------------------------------

# Routed databases are extracted and scaled by the corner's wire factor,
# placed ones estimated. The second corner can reuse the first one's
# extraction. A trial change that swaps masters can reuse the extraction of
# the unchanged database, but one that replaces cells needs it with the new
# pin names, because a fresh extraction loses the wires of removed cells.
set routed 0
foreach net [$block getNets] {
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
  read_spef $scaled
  set parasitics "extracted, wire factor $wire_factor($corner)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# No clock is defined, so that every clock net carries its propagated slew,
# with the ports driven as the constraints drive them.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# -----------------------------------------------------------------------------
# Tracing
# -----------------------------------------------------------------------------

# The netlist copy of the timed simulation gives each arc the largest delay
# over its conditions at the slow corner and the smallest at the fast one.
if {$corner eq "slow"} {
  set side max
} else {
  set side min
}

proc pick {values} {
  if {$::side eq "max"} {
    return [tcl::mathfunc::max {*}$values]
  }
  return [tcl::mathfunc::min {*}$values]
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Driver of a net, as the pin name and the instance (NULL for a port)
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list [$bterm getName] NULL]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [iterm_name $iterm] [$iterm getInst]]
    }
  }
  return {}
}

# Buffers and inverters from a pin back to a named driver pin, as a list of
# {driver load} pin pairs in path order, or "" where the trace ends
# anywhere else.
proc trace_back {load_pin net start_pin} {
  set hops {}
  while {1} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {![llength $driver]} {
      return ""
    }
    lassign $driver driver_pin driver_inst
    set hops [linsert $hops 0 [list $driver_pin $load_pin]]
    if {$driver_pin eq $start_pin} {
      return $hops
    }
    if {$driver_inst eq "NULL" || ![is_repeater $driver_inst]} {
      return ""
    }
    set input [single_input $driver_inst]
    set load_pin [iterm_name $input]
    set hops [linsert $hops 0 [list $load_pin $driver_pin]]
    set net [$input getNet]
  }
}

proc find_pin {name} {
  if {[string first / $name] < 0} {
    return [get_ports -quiet $name]
  }
  return [get_pins -quiet $name]
}

# Delays of the arcs from one pin to another, by output transition
proc arc_delays {from to} {
  set from_pin [find_pin $from]
  set to_pin [find_pin $to]
  if {$from_pin eq "" || $to_pin eq ""} {
    return ""
  }
  if {[catch {get_timing_edges -from $from_pin -to $to_pin} edges] || ![llength $edges]} {
    return ""
  }
  set rises {}
  set falls {}
  set senses {}
  foreach edge $edges {
    set rise [get_property $edge delay_${::side}_rise]
    set fall [get_property $edge delay_${::side}_fall]
    if {[string is double -strict $rise] && $rise < 1e3} {
      lappend rises $rise
    }
    if {[string is double -strict $fall] && $fall < 1e3} {
      lappend falls $fall
    }
    lappend senses [get_property $edge sense]
  }
  if {![llength $rises] || ![llength $falls]} {
    return ""
  }
  return [list [pick $rises] [pick $falls] [lindex $senses 0]]
}

proc pin_slews {name} {
  set pin [find_pin $name]
  return [list [get_property $pin slew_${::side}_rise] [get_property $pin slew_${::side}_fall]]
}

# -----------------------------------------------------------------------------
# Measure
# -----------------------------------------------------------------------------

set lines [list \
  "Clock duty cycle at the $corner corner, $parasitics, [file tail $database], change $change_name" \
  "Delays in ns by output transition. Arrivals are those of the edge that follows a rising port edge" \
  "(rise) and a falling one (fall). Running is their difference, which lengthens the low phase when" \
  "the path has not inverted and the high phase when it has." \
  ""]
set summary {}
set row_format "%-46s %-16s %6s %6s %7s %7s %7s %7s"

foreach {name port half_period points} $paths {
  lappend lines "Path $name from $port, half period $half_period ns" \
    [format $row_format Pin Cell "Slew^" "Slewv" Rise Fall Arc Running] \
    [string repeat - 118]
  set previous $port
  set arrival_rise 0.0
  set arrival_fall 0.0
  set inverted 0
  set wire_skew 0.0
  set broken 0
  foreach {inst_name out_pin mark} $points {
    # The tree's first buffer on a named pin's net, and its arrivals at that pin
    if {[string match load:* $inst_name]} {
      set from_pin [string range $inst_name 5 end]
      set from_inst [$block findInst [file dirname $from_pin]]
      set inst_name ""
      if {$from_inst ne "NULL" && [$from_inst findITerm [file tail $from_pin]] ne "NULL"} {
        foreach iterm [[[$from_inst findITerm [file tail $from_pin]] getNet] getITerms] {
          if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set inst_name [[$iterm getInst] getName]
          }
        }
      }
      if {$inst_name eq ""} {
        fail "$name: no tree buffer on $from_pin"
        set broken 1
        break
      }
      if {$from_pin ne $previous} {
        lassign $point_arrivals($from_pin) arrival_rise arrival_fall inverted wire_skew
      }
      set previous $from_pin
    }

    # Hops from the previous named pin to this cell's input, or to the port
    if {$out_pin eq "-"} {
      set bterm [$block findBTerm $inst_name]
      if {$bterm eq "NULL"} {
        fail "$name: no port $inst_name"
        set broken 1
        break
      }
      set hops [trace_back $inst_name [$bterm getNet] $previous]
      set target $inst_name
    } else {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $out_pin] eq "NULL"} {
        fail "$name: no pin $inst_name/$out_pin"
        set broken 1
        break
      }
      set hops ""
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set hops [trace_back [iterm_name $iterm] [$iterm getNet] $previous]
        if {$hops ne ""} {
          lappend hops [list [iterm_name $iterm] $inst_name/$out_pin]
          break
        }
      }
      set target $inst_name/$out_pin
    }
    if {$hops eq ""} {
      fail "$name: no path of buffers and inverters from $previous to $target"
      set broken 1
      break
    }

    foreach hop $hops {
      lassign $hop from to
      set delays [arc_delays $from $to]
      if {$delays eq ""} {
        fail "$name: no timing from $from to $to"
        set broken 1
        break
      }
      lassign $delays rise fall sense
      lassign [pin_slews $from] slew_rise slew_fall
      set cell_name wire
      set master NULL
      if {[string first / $to] >= 0 && [file dirname $from] eq [file dirname $to]} {
        set master [[$block findInst [file dirname $to]] getMaster]
        set cell_name [$master getName]
      }
      set arc_text [format "%+.3f" [expr {$rise - $fall}]]
      set before [expr {$arrival_rise - $arrival_fall}]
      if {$master ne "NULL" && [$master isSequential] && $sense ne "positive_unate"} {
        # Both output edges follow the rising clock edge at this pin.
        set clock_arrival [expr {$inverted ? $arrival_fall : $arrival_rise}]
        set arrival_rise [expr {$clock_arrival + $rise}]
        set arrival_fall [expr {$clock_arrival + $fall}]
        set inverted 0
        set wire_skew 0.0
      } elseif {$sense eq "negative_unate"} {
        set next_rise [expr {$arrival_rise + ($inverted ? $rise : $fall)}]
        set next_fall [expr {$arrival_fall + ($inverted ? $fall : $rise)}]
        set arrival_rise $next_rise
        set arrival_fall $next_fall
        set inverted [expr {!$inverted}]
      } elseif {$sense eq "positive_unate" || $cell_name eq "wire"} {
        set arrival_rise [expr {$arrival_rise + ($inverted ? $fall : $rise)}]
        set arrival_fall [expr {$arrival_fall + ($inverted ? $rise : $fall)}]
      } else {
        fail "$name: arc $from to $to is $sense"
        set broken 1
        break
      }
      if {$cell_name eq "wire"} {
        set wire_skew [expr {$wire_skew + $arrival_rise - $arrival_fall - $before}]
      }
      lappend lines [format $row_format $to $cell_name [format %.3f $slew_rise] [format %.3f $slew_fall] \
        [format %.3f $rise] [format %.3f $fall] $arc_text [format "%+.3f" [expr {$arrival_rise - $arrival_fall}]]]
    }
    if {$broken} break

    # The timed simulation drives the port with a step and gives each wire
    # its larger delay on both edges, so its low phase leaves out the wires.
    if {$mark eq "measure"} {
      set sign [expr {$inverted ? -1 : 1}]
      set running [expr {$arrival_rise - $arrival_fall}]
      set high [expr {$half_period - $sign * $running}]
      set low [expr {$half_period + $sign * $running}]
      set cell_low [expr {$half_period + $sign * ($running - $wire_skew)}]
      set rise_arrival [expr {$inverted ? $arrival_fall : $arrival_rise}]
      set short -
      if {$low < $half_period - 0.0005} {
        set short low
      } elseif {$high < $half_period - 0.0005} {
        set short high
      }
      lappend summary [format "%-10s %-34s %8.3f %8.3f %8.3f %8.3f %8.3f  %s" \
        $name $target $high $low $cell_low $half_period $rise_arrival $short]
    }
    set previous $target
    set point_arrivals($target) [list $arrival_rise $arrival_fall $inverted $wire_skew]
  }
  lappend lines ""
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

lappend lines "Predicted steady phases in ns, the low phase without the wires' rise and fall difference" \
  "(Cells), and the path delay of the rising edge from the port pin (Rise)" \
  [format "%-10s %-34s %8s %8s %8s %8s %8s  %s" Path Point High Low Cells Half Rise Short] \
  [string repeat - 97] {*}$summary
if {[llength $failures]} {
  lappend lines "" {*}[lmap message $failures {string cat "FAIL: " $message}]
}
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

foreach row $summary {
  puts "duty_cycle: $corner: $row"
}
if {[llength $failures]} {
  puts "duty_cycle: $corner: [llength $failures] failures"
  exit 1
}
puts "duty_cycle: $corner: [llength $summary] points measured"
exit 0
