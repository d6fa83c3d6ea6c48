# =============================================================================
# clock_report.tcl : insertion delay, skew and macro lead per domain
# =============================================================================

source flow/settings.tcl

set database  [setting CLOCK_DATABASE $build_dir/cts.odb]
set mode      [setting CLOCK_MODE fast]
set report    [setting CLOCK_REPORT $build_dir/reports/clock_$mode.txt]

set failures {}
proc fail {message} {
  lappend ::failures $message
}

proc finish {} {
  if {[llength $::failures]} {
    puts "clock_report: $::mode: [llength $::failures] targets missed"
    exit 1
  }
  puts "clock_report: $::mode: every target met"
  exit 0
}

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

# Insertion counts from the clock port through divider and muxes to every
# sink. Skew and macro lead are taken over late arrivals at the slow corner.
set insertion_target(core)   [setting CLOCK_INSERTION_CORE 3.0]
set insertion_target(sample) [setting CLOCK_INSERTION_SAMPLE 2.7]
set insertion_target(fabric) [setting CLOCK_INSERTION_FABRIC 2.7]
set skew_target              [setting CLOCK_SKEW 0.6]
set lead_target              [setting CLOCK_MACRO_LEAD 0.2]

# Tree roots and the clock that each mode puts on them
set domains {core sample fabric}
set root(core)   u_clocks.u_core_mux.u_join.u_cell
set root(sample) u_clocks.u_smp_mux.u_join.u_cell
set root(fabric) u_clocks.u_fab_test_mux.u_cell
set root_pin(core)   Y
set root_pin(sample) Y
set root_pin(fabric) Y

set mode_clocks {
  fast    {core clk_core      sample clk_smp_f fabric clk_fab}
  slow    {core clk_core_div2 sample clk_smp_s fabric clk_fab}
  shift   {core scan_clk      sample scan_clk  fabric scan_clk}
  capture {core scan_clk      sample scan_clk  fabric scan_clk}
}
if {![dict exists $mode_clocks $mode]} {
  puts "clock_report: unknown mode '$mode'"
  exit 1
}

# -----------------------------------------------------------------------------
# Design at the slow corner
# -----------------------------------------------------------------------------

if {![file exists $database]} {
  puts "clock_report: no database '$database'"
  exit 1
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef [macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libs slow] {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

set ::env(MIN_ROUTING_LAYER) $min_route_layer
set ::env(MAX_ROUTING_LAYER) $max_route_layer
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer

set ::clock_tree_built 1
read_sdc constraints/margilan_rve_$mode.sdc

# Routed databases are extracted, placed ones estimated.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef [file rootname $report].spef
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
sta::worst_slack_cmd max

# -----------------------------------------------------------------------------
# Sinks of each tree
# -----------------------------------------------------------------------------

proc is_clock_gate {master} {
  return [string match sg13g2_*gcp_* [$master getName]]
}

proc is_tree_cell {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
}

# Walks from a root through buffers, inverters and clock gates, and returns
# the flop and macro clock pins found, and the number of tree cells passed.
proc tree_sinks {root_name} {
  set inst [[ord::get_db_block] findInst $root_name]
  if {$inst eq "NULL"} {
    return {{} 0}
  }
  set pending [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    $iterm getNet
  }]
  set seen {}
  set sinks {}
  set buffers 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      set pin_name "[$load getName]/[[$iterm getMTerm] getName]"
      if {[$master isBlock] || ([$master isSequential] && ![is_clock_gate $master])} {
        lappend sinks $pin_name
      } elseif {[is_tree_cell $master] || ([is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        if {[is_tree_cell $master]} {
          incr buffers
        }
        foreach out [$load getITerms] {
          if {[$out isOutputSignal]} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return [list $sinks $buffers]
}

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

# Late arrival of a rising clock edge at a pin, in ns, for one clock
proc late_arrival {pin_name clock} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return ""
  }
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name]} continue
    if {$name ne $clock} continue
    set time [expr {[$path arrival] * 1e9}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# -----------------------------------------------------------------------------
# Measure
# -----------------------------------------------------------------------------

set rows {}
foreach domain $domains {
  set clock [dict get $mode_clocks $mode $domain]
  if {[get_clocks -quiet $clock] eq ""} {
    fail "$domain: clock $clock is not defined in mode $mode"
    continue
  }
  lassign [tree_sinks $root($domain)] sinks buffers
  if {![llength $sinks]} {
    fail "$domain: no sinks below $root($domain)"
    continue
  }
  if {$buffers == 0} {
    fail "$domain: [llength $sinks] sinks hang on $root($domain) with no clock tree"
    continue
  }

  set root_arrival [late_arrival $root($domain)/$root_pin($domain) $clock]
  set flop_times {}
  set macro_times {}
  set missing {}
  foreach sink $sinks {
    set time [late_arrival $sink $clock]
    if {$time eq ""} {
      lappend missing $sink
      continue
    }
    set inst [$block findInst [file dirname $sink]]
    if {[[$inst getMaster] isBlock]} {
      lappend macro_times [list $sink $time]
    } else {
      lappend flop_times [list $sink $time]
    }
  }
  if {[llength $missing]} {
    fail "$domain: [llength $missing] sinks see no $clock, first [lindex $missing 0]"
    continue
  }
  if {![llength $flop_times]} {
    fail "$domain: no flop is clocked by $clock"
    continue
  }

  set all_times [lsort -real -index 1 [concat $flop_times $macro_times]]
  lassign [lindex $all_times 0] early_sink earliest
  lassign [lindex $all_times end] late_sink latest
  set skew [expr {$latest - $earliest}]
  set flop_mean [expr {[tcl::mathop::+ {*}[lmap entry $flop_times {lindex $entry 1}]] / [llength $flop_times]}]
  set lead 0.0
  set lead_sink -
  foreach entry $macro_times {
    lassign $entry sink time
    if {$flop_mean - $time > $lead} {
      set lead [expr {$flop_mean - $time}]
      set lead_sink $sink
    }
  }

  set status ok
  if {$latest > $insertion_target($domain)} {
    fail [format "%s: insertion %.3f ns at %s, target %.2f ns" $domain $latest $late_sink $insertion_target($domain)]
    set status FAIL
  }
  if {$skew > $skew_target} {
    fail [format "%s: skew %.3f ns between %s and %s, target %.2f ns" $domain $skew $early_sink $late_sink $skew_target]
    set status FAIL
  }
  if {$lead > $lead_target} {
    fail [format "%s: macro lead %.3f ns at %s, target %.2f ns" $domain $lead $lead_sink $lead_target]
    set status FAIL
  }
  lappend rows [format "%-8s %-14s %6d %6d %7.3f %7.3f %7.3f %7.3f %7.3f %7.2f  %s" \
    $domain $clock [llength $flop_times] [llength $macro_times] $root_arrival \
    $earliest $latest $skew $lead $insertion_target($domain) $status]
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

set lines [list \
  "Clock tree in mode $mode, slow corner, $parasitics, [file tail $database]" \
  "Times in ns, late arrivals from the clock port. Skew target $skew_target ns, macro lead target $lead_target ns." \
  "" \
  [format "%-8s %-14s %6s %6s %7s %7s %7s %7s %7s %7s  %s" \
    Domain Clock Flops Macros Root Min Max Skew Lead Target Status] \
  [string repeat - 96]]
set lines [concat $lines $rows]
if {[llength $failures]} {
  lappend lines "" {*}[lmap message $failures {string cat "FAIL: " $message}]
}
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

finish
