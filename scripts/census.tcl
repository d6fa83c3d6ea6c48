# =============================================================================
# census.tcl : ports and netlist instances of a database
# =============================================================================
# usage: openroad -exit scripts/census.tcl   (CHECK_DATABASE and CENSUS in env)

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

# Fill and decap cells have no signal pin, and only the netlist with supply
# pins holds them.
set instances 0
foreach inst [$block getInsts] {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr instances
      break
    }
  }
}
set all_instances [llength [$block getInsts]]
set signals 0
set supplies 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    incr supplies
  } else {
    incr signals
  }
}

file mkdir [file dirname $::env(CENSUS)]
set out [open $::env(CENSUS) w]
puts $out "signal_ports $signals"
puts $out "supply_ports $supplies"
puts $out "instances $instances"
puts $out "all_instances $all_instances"
close $out
puts "census: $signals signal ports, $supplies supply ports, $instances instances with a signal pin of $all_instances in $::env(CHECK_DATABASE)"
