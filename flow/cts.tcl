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
# Clock port buffers
# -----------------------------------------------------------------------------

# Each clock port gets a strong buffer beside its pin, because the port's
# own driver (sg13g2_buf_2) otherwise pulls the whole wire to the tree's
# first buffer at a slew of 0.5 ns. They are added after the tree is built,
# since the tree builder stops tracing a clock at a buffer on its port and
# then leaves the gated branches unbalanced.
foreach port {clk_core clk_smp_f clk_smp_s clk_fab scan_clk} {
  set box [[$block findBTerm $port] getBBox]
  insert_buffer -buffer_cell sg13g2_buf_16 -net $port \
    -location [list [microns [$box xMin]] [microns [$box yMin]]] \
    -buffer_name clkbuf_port_$port -net_name clknet_port_$port
}

# -----------------------------------------------------------------------------
# Macro clock pins onto the leaf level
# -----------------------------------------------------------------------------

# Each macro clock pin gets a buffer of its own beside the nearest leaf
# buffer of its domain, driven from that leaf's input net, so that it sees
# the leaf level's arrival.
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

set index 0
foreach entry $macro_clock_pins {
  lassign $entry domain macro pin
  set iterm [[$block findInst $macro] findITerm $pin]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [leaf_buffers $roots($domain)] {
    set parent [[$leaf findITerm A] getNet]
    if {[llength [$parent getITerms]] > 8} continue
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf buffer of the $domain tree can take $macro/$pin"
  }
  set parent [[$best findITerm A] getNet]
  $iterm connect $parent
  insert_buffer -buffer_cell [[$best getMaster] getName] -net [$parent getName] \
    -load_pins [list $macro/$pin] -location [list [microns $x] [microns $y]] \
    -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index
  puts [format "cts: %s/%s on the input of %s, %.0f um away" $macro $pin [$best getName] [microns $best_distance]]
  incr index
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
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
