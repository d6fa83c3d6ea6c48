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

# The tree builder moves each test mux to the middle of its sinks. The rest
# of each root chain (divider, glitch-free mux and their synchronizers) is
# moved there too, so that the mux output does not cross the die ahead of
# the tree.
set root_chains {
  core   {u_clocks.divider_q_reg u_clocks.u_divider_* u_clocks.u_core_mux.* u_clocks.u_core_test_mux.*}
  sample {u_clocks.u_smp_mux.* u_clocks.u_smp_test_mux.*}
}
array set roots $scan_roots
foreach {domain patterns} $root_chains {
  set flops [domain_flops $roots($domain)]
  set x 0
  set y 0
  foreach flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  set x [expr {$x / [llength $flops]}]
  set y [expr {$y / [llength $flops]}]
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
  puts [format "cts: %d root chain cells of the %s tree moved to %.0f %.0f" $moved $domain [microns $x] [microns $y]]
}
detailed_placement

# -----------------------------------------------------------------------------
# Macro clock pins off the tree
# -----------------------------------------------------------------------------

# The tree builder gives the macros a shallow tree of their own, which left
# them 0.7 ns ahead of the flops. They are taken off now and hung on
# the register tree's leaf level once it is built.
set macro_clock_pins {}
foreach {domain root} $scan_roots {
  foreach iterm [[net_of $root X] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend macro_clock_pins [list $domain [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins wait for the register tree"

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The tree is built in fast mode, where each functional clock reaches its own
# tree through its mux and no generated clock sits on a mux output. Slow mode
# and scan_clk use the same buffers below the test muxes.
# Liberty's fanout limit of 8 also binds clock nets, so leaf clusters hold at
# most 8 sinks.
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer      sg13g2_buf_16
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_buffer_distance  200

clock_tree_synthesis \
  -buf_list $cts_buffers \
  -root_buf $cts_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -apply_ndr none \
  -repair_clock_nets

# -----------------------------------------------------------------------------
# Raw clock branches
# -----------------------------------------------------------------------------

# The latency balancer pads the raw clock branches (divider, mux
# synchronizers) up to the latency of the tree behind the mux. Ahead of the
# divider that padding would delay the whole slow-mode core clock, and these
# flops share no path with the tree, so the padding is removed.
set padding {}
set raw_nets [list [net_of u_clocks.u_divider_buffer.u_cell X]]
foreach port {clk_core clk_smp_f clk_smp_s clk_fab scan_clk} {
  lappend raw_nets [[$block findBTerm $port] getNet]
}
foreach net $raw_nets {
  foreach inst [buffer_cone $net] {
    if {[string match delaybuf_* [$inst getName]]} {
      lappend padding [$inst getName]
    }
  }
}
puts "cts: [llength $padding] padding buffers removed from the raw clocks"
if {[llength $padding]} {
  remove_buffers {*}$padding
}

# -----------------------------------------------------------------------------
# Core root chain
# -----------------------------------------------------------------------------

# The tree builder gives the raw core clock and the divided clock small trees
# of their own, three and two buffers deep. Both are taken out, so that the
# port buffer drives the divider and the mux directly and the divider output
# reaches the mux through one strong buffer. This shortens the slow-mode
# root chain by about 0.7 ns.
set root_buffers {}
foreach net [list [[$block findBTerm clk_core] getNet] [net_of u_clocks.u_divider_buffer.u_cell X]] {
  foreach inst [buffer_cone $net] {
    lappend root_buffers [$inst getName]
  }
}
puts "cts: [llength $root_buffers] buffers removed from the core root chain"
if {[llength $root_buffers]} {
  remove_buffers {*}$root_buffers
}
set divider_buffer [$block findInst u_clocks.u_divider_buffer.u_cell]
$divider_buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_8]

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

# Under the fanout limit, the divider and the mux's fast-side gate stay on
# the core port buffer, and the other raw core flops get a buffer of their own
# beside the root chain.
# The buffer's name gets a number appended, so it is found from the port.
set core_port_buffer [lindex [driven_by_buffers [[$block findBTerm clk_core] getNet]] 0]
set core_port_net [[$core_port_buffer findITerm X] getNet]
set first_pins {u_clocks.divider_q_reg/CLK u_clocks.u_core_mux.u_gate_a.u_cell/CLK}
set other_pins {}
foreach iterm [$core_port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$pin_name ni $first_pins} {
    lappend other_pins $pin_name
  }
}
lassign [[$block findInst u_clocks.divider_q_reg] getLocation] chain_x chain_y
if {[llength $other_pins] > 1} {
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$core_port_net getName] -load_pins $other_pins \
    -location [list [microns $chain_x] [microns $chain_y]] \
    -buffer_name clkbuf_raw_clk_core -net_name clknet_raw_clk_core
}
puts "cts: [llength $other_pins] raw core clock pins behind their own buffer"

# The port buffer sits on the north edge, about 800 um from the root chain,
# and its wire left the divider's clock pin at 189 ps of slew at typical,
# over the 150 ps limit. A second strong buffer beside the chain takes all
# of the port buffer's loads.
insert_buffer -buffer_cell sg13g2_buf_16 -net [$core_port_net getName] \
  -location [list [microns $chain_x] [microns $chain_y]] \
  -buffer_name clkbuf_chain_clk_core -net_name clknet_chain_clk_core

# -----------------------------------------------------------------------------
# Macro clock pins onto the leaf level
# -----------------------------------------------------------------------------

# Each macro clock pin joins the leaf level next to it: through a buffer of
# its own driven from a leaf buffer's input net, or else straight on a leaf
# buffer's output, whichever is nearer and has room under the fanout limit.
proc leaf_buffers {root} {
  set leaves {}
  foreach inst [buffer_cone [net_of $root X]] {
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] \
          && ![$master isBlock] && ![is_clock_gate $master]} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}

set max_fanout 8
set index 0
foreach entry $macro_clock_pins {
  lassign $entry domain macro pin
  set iterm [[$block findInst $macro] findITerm $pin]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf [leaf_buffers $roots($domain)] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    foreach {way net} [list parent [[$leaf findITerm A] getNet] output [[$leaf findITerm X] getNet]] {
      # The driver's own pin is on the net too.
      if {[llength [$net getITerms]] > $max_fanout} continue
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $way $net $leaf]
      }
    }
  }
  if {$best eq ""} {
    error "cts: no leaf buffer of the $domain tree can take $macro/$pin"
  }
  lassign $best distance way net leaf
  $iterm connect $net
  if {$way eq "parent"} {
    insert_buffer -buffer_cell [[$leaf getMaster] getName] -net [$net getName] \
      -load_pins [list $macro/$pin] -location [list [microns $x] [microns $y]] \
      -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index
    incr index
  }
  puts [format "cts: %s/%s on the %s of %s, %.0f um away" $macro $pin $way [$leaf getName] [microns $distance]]
}

# -----------------------------------------------------------------------------
# Early gated groups
# -----------------------------------------------------------------------------

# Gates with a small group of flops come out ahead of the rest of the core
# tree, because the balancer does not pad them. A buffer ahead of such a
# gate delays its whole group, as far as the latest sink allows.
proc late_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc gated_flops {gate} {
  set flops {}
  foreach inst [concat [list $gate] [buffer_cone [[$gate findITerm GCLK] getNet]]] {
    set net [[$inst findITerm [expr {$inst eq $gate ? "GCLK" : "X"}]] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] && ![is_clock_gate $master]} {
        lappend flops "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $flops
}

set skew_goal     0.55
set trim_buffer   sg13g2_buf_4
set trim_delay    0.12
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set core_gates {}
foreach inst [concat [list [$block findInst $roots(core)]] [buffer_cone [net_of $roots(core) X]]] {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_clock_gate [[$iterm getInst] getMaster]]} {
      lappend core_gates [$iterm getInst]
    }
  }
}
set latest 0.0
foreach flop [domain_flops $roots(core)] {
  set latest [expr {max($latest, [late_arrival [$flop getName]/CLK])}]
}
set floor [expr {$latest - $skew_goal}]
set trimmed 0
foreach gate $core_gates {
  set times [lmap pin [gated_flops $gate] {late_arrival $pin}]
  if {![llength $times]} continue
  set early [tcl::mathfunc::min {*}$times]
  set late [tcl::mathfunc::max {*}$times]
  set count [expr {min(int(ceil(($floor - $early) / $trim_delay)), int(floor(($latest - $late) / $trim_delay)))}]
  for {set step 0} {$step < $count} {incr step} {
    set clock_pin [$gate findITerm CLK]
    lassign [$gate getLocation] gate_x gate_y
    insert_buffer -buffer_cell $trim_buffer -net [[$clock_pin getNet] getName] \
      -load_pins [list [$gate getName]/CLK] -location [list [microns $gate_x] [microns $gate_y]] \
      -buffer_name clkbuf_trim_$trimmed -net_name clknet_trim_$trimmed
    incr trimmed
  }
}
puts [format "cts: %d trim buffers ahead of early clock gates, latest sink %.3f ns" $trimmed $latest]

detailed_placement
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
