# =============================================================================
# cts.tcl : one clock tree for every mode, then fast-mode repair
# =============================================================================

source flow/common.tcl
source flow/scan.tcl
source flow/slack.tcl

load_stage place
read_constraints fast
set_dont_use $dont_use_cells
set block [ord::get_db_block]

proc net_of {inst_name pin} {
  return [[[[ord::get_db_block] findInst $inst_name] findITerm $pin] getNet]
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc driven_by_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# Buffers reached from a net through buffers alone
proc buffer_cone {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach inst [driven_by_buffers $net] {
      lappend found $inst
      lappend pending [[$inst findITerm X] getNet]
    }
  }
  return $found
}

# -----------------------------------------------------------------------------
# Root chains
# -----------------------------------------------------------------------------

# Each domain's clock-control cells (divider, glitch-free mux, their
# synchronizers and the test mux) are moved as one group to the point that
# makes the longest route from the clock port through the group to a flop
# shortest, the one nearest the flops' centre among equals. That route sets
# the insertion delay once the tree is balanced.
set root_chains {
  core   clk_core  {u_clocks.u_divider* u_clocks.u_core_mux.* u_clocks.u_core_test_mux.*}
  sample clk_smp_f {u_clocks.u_smp_mux.* u_clocks.u_smp_test_mux.*}
  fabric clk_fab   {u_clocks.u_fab_test_mux.*}
}
set root_grid [dbu 20.0]
array set roots $scan_roots
foreach {domain port patterns} $root_chains {
  set flops [domain_flops $roots($domain)]
  set x 0
  set y 0
  set sums {}
  set differences {}
  foreach flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
    lappend sums [expr {$flop_x + $flop_y}]
    lappend differences [expr {$flop_x - $flop_y}]
  }
  set centre_x [expr {$x / [llength $flops]}]
  set centre_y [expr {$y / [llength $flops]}]
  lassign [list [tcl::mathfunc::min {*}$sums] [tcl::mathfunc::max {*}$sums] \
    [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]] sum_low sum_high difference_low difference_high
  set port_box [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  set points {}
  for {set px [$core xMin]} {$px <= [$core xMax]} {incr px $root_grid} {
    for {set py [$core yMin]} {$py <= [$core yMax]} {incr py $root_grid} {
      set reach [tcl::mathfunc::max [expr {$px + $py - $sum_low}] [expr {$sum_high - $px - $py}] \
        [expr {$px - $py - $difference_low}] [expr {$difference_high - $px + $py}]]
      set route [expr {abs($px - [$port_box xMin]) + abs($py - [$port_box yMin]) + $reach}]
      lappend points [list $route [expr {abs($px - $centre_x) + abs($py - $centre_y)}] $px $py]
    }
  }
  set shortest [lindex [lsort -integer -index 0 $points] 0 0]
  set near [lsearch -all -inline -integer -index 0 -exact $points $shortest]
  lassign [lindex [lsort -integer -index 1 $near] 0] route offset x y
  set chain {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend chain $inst
        break
      }
    }
  }
  # The divider's toggle gate is synthesized logic without a fixed name, so
  # each flop's data driver goes along when it feeds nothing else.
  foreach inst $chain {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    foreach iterm [[$data getNet] getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && ![[$driver getMaster] isSequential] \
          && [llength [[$iterm getNet] getITerms]] == 2} {
        lappend chain $driver
      }
    }
  }
  foreach inst $chain {
    $inst setLocation $x $y
  }
  set moved [llength $chain]
  puts [format "cts: %d root chain cells of the %s tree moved to %.0f %.0f, %.0f um from %s to the furthest flop" \
    $moved $domain [microns $x] [microns $y] [microns $route] $port]
}
detailed_placement

# The legalizer spreads each group over some 40 um. The cells that a fast
# clock passes are then laid side by side in one row, in path order, from the
# first one's place, because the weak NOR of the test mux took 0.05 ns more
# to rise over a 38 um wire (run 38) and every such difference shifts the
# duty cycle.
set clock_rows {
  {u_clocks.u_core_test_mux.u_gate_functional u_clocks.u_core_test_mux.u_cell
   u_clocks.u_core_mux.u_gate_a.u_cell u_clocks.u_core_mux.u_join.u_cell u_clocks.u_core_mux.u_gate_b.u_cell}
  {u_clocks.u_smp_test_mux.u_gate_functional u_clocks.u_smp_test_mux.u_cell
   u_clocks.u_smp_mux.u_gate_a.u_cell u_clocks.u_smp_mux.u_join.u_cell u_clocks.u_smp_mux.u_gate_b.u_cell}
}
foreach row $clock_rows {
  lassign [[$block findInst [lindex $row 0]] getLocation] x y
  foreach name $row {
    set inst [$block findInst $name]
    $inst setLocation $x $y
    incr x [[$inst getMaster] getWidth]
  }
}
detailed_placement

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# Each domain's tree is built below its test mux in clusters of at most 8,
# with the clock gates placed in the level that matches their own subtree
# and the macro clock pins on the leaf level beside the flops. Slow mode and
# scan_clk use the same buffers below the test muxes.
source flow/clock_tree.tcl

foreach {domain root} $scan_roots {
  tree_domain $domain $root
}
puts "cts: $tree_count clock buffers in the three trees"
global_connect
detailed_placement

# -----------------------------------------------------------------------------
# Clock port buffers
# -----------------------------------------------------------------------------

# Each clock port gets a strong buffer beside its pin, because the port's
# own driver (sg13g2_buf_2) otherwise pulls the whole wire to the tree's
# first buffer at a slew of 0.5 ns. They are added after the tree is built,
# since the tree builder stops tracing a clock at a buffer on its port and
# then leaves the gated branches unbalanced.
foreach port {clk_core clk_smp_f clk_smp_s clk_fab scan_clk} {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [[$bterm getNet] getName] \
    -location [list [microns [$box xMin]] [microns [$box yMin]]] \
    -buffer_name clkbuf_port_$port -net_name clknet_port_$port
}

# Under the fanout limit, the divider and the core test mux stay on the core
# port buffer, and the other raw core flops get a buffer of their own beside
# the root chain.
# The buffer's name gets a number appended, so it is found from the port.
set core_port_buffer [lindex [driven_by_buffers [[$block findBTerm clk_core] getNet]] 0]
set core_port_net [[$core_port_buffer findITerm X] getNet]
set first_pins {u_clocks.u_divider.u_cell/CLK u_clocks.u_core_test_mux.u_gate_functional/B}
set other_pins {}
foreach iterm [$core_port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$pin_name ni $first_pins} {
    lappend other_pins $pin_name
  }
}
lassign [[$block findInst u_clocks.u_divider.u_cell] getLocation] chain_x chain_y
if {[llength $other_pins] > 1} {
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$core_port_net getName] -load_pins $other_pins \
    -location [list [microns $chain_x] [microns $chain_y]] \
    -buffer_name clkbuf_raw_clk_core -net_name clknet_raw_clk_core
}
puts "cts: [llength $other_pins] raw core clock pins behind their own buffer"

# The port buffer sits on the north edge, about 800 um from the root chain,
# and its wire, with the repeaters that it gets below, drives the test mux,
# the divider and the raw core flops' buffer directly at about 60 ps of
# slew. A buffer beside the chain, split into an inverter pair for the duty
# cycle in earlier trees, added 0.10 ns and changed the rise and fall
# difference by under 5 ps (run 36).

# Each glitch-free mux input drives its NAND gate and its enable flop's
# inverter directly. Its release and enable synchronizers are timed only
# against the other clocks' bounds, so they go behind a buffer of their own
# and leave the gate's clock net light.
foreach mux {u_core_mux u_smp_mux} {
  foreach side {a b} {
    set gate_net [net_of u_clocks.$mux.u_gate_$side.u_cell A]
    set sync_pins {}
    foreach iterm [$gate_net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
      if {[string match u_clocks.$mux.u_enable_sync_$side.* $inst_name]
          || [string match u_clocks.$mux.u_release_$side.* $inst_name]} {
        lappend sync_pins "$inst_name/[[$iterm getMTerm] getName]"
      }
    }
    lassign [[$block findInst u_clocks.$mux.u_gate_$side.u_cell] getLocation] gate_x gate_y
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$gate_net getName] -load_pins $sync_pins \
      -location [list [microns $gate_x] [microns $gate_y]] \
      -buffer_name clkbuf_sync_${mux}_$side -net_name clknet_sync_${mux}_$side
    puts "cts: [llength $sync_pins] synchronizer clock pins of $mux input $side behind their own buffer"
  }
}

# Port and chain buffers as inverter pairs, and the mux cells' drive, for an
# even duty cycle
source flow/clock_duty.tcl

# -----------------------------------------------------------------------------
# Long clock wires and balance
# -----------------------------------------------------------------------------

set repeaters 0
foreach net [$block getNets] {
  if {[string match clknet_* [$net getName]]} {
    incr repeaters [tree_repeat $net]
  }
}
puts "cts: $repeaters repeaters on long clock wires"
detailed_placement

set_propagated_clock [all_clocks]
foreach {domain root} $scan_roots {
  set trims [tree_balance $domain $root]
  puts "cts: $trims delay buffers balance the $domain tree"
  detailed_placement
}

detailed_placement
estimate_parasitics -placement
tree_skew_write cts $build_dir/reports/tree_skew_cts.txt
save_stage cts_tree

# -----------------------------------------------------------------------------
# Port budgets against the built tree
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints fast
estimate_parasitics -placement

set rows [slack_rows before fast]

# -----------------------------------------------------------------------------
# Timing repair, slow corner setup and fast corner hold
# -----------------------------------------------------------------------------

set setup_margin 0.05
set hold_margin  0.08

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

detailed_placement
check_placement
estimate_parasitics -placement
lappend rows {*}[slack_rows after fast]
save_stage cts_fast

write_slack_table $build_dir/reports/cts_fast.txt $rows
