# =============================================================================
# clock_tree.tcl : clock trees built level by level from clusters
# =============================================================================

# Each clock net is rebuilt bottom-up. Sinks are cut by recursive bisection
# into clusters of at most 8 (the kit's fanout limit), each cluster gets a
# buffer at its centre, and the buffers are clustered again until the driver
# can take them. A clock gate joins the level whose height matches its own
# subtree, so every sink of a domain sits the same number of cells below
# its root.

set tree_fanout        8
set tree_wire_cap      0.000174
set tree_wire_factor   1.3
set tree_gate_reach    [expr {100.0}]

# Drivers are sized on the estimated load times a margin. On run 23's routed
# tree the extracted load of a clock net (wire and pins) read at most 1.14
# times this estimate on 99% of the nets, once the nets that detour around a
# macro are left out (those read up to 2.6 times). A group heavier than the
# largest limit is split at its level. That limit is the largest load at
# which splitting adds no level to the core tree (0.20 pF gave 8 levels,
# 0.40 pF the 6 of an unsplit tree), and the repeaters keep its wires short.
# The clock gates (sg13g2_slgcp_1) drive little, so a gate feeds its
# subtree directly only when the load is that of a few near flops.
set tree_load_margin   1.15
set tree_gate_load     0.020
set tree_buffer_limits {
  sg13g2_buf_4  0.045
  sg13g2_buf_8  0.100
  sg13g2_buf_16 0.400
}
set tree_pin_caps {
  sg13g2_buf_4  0.0035
  sg13g2_buf_8  0.0080
  sg13g2_buf_16 0.0159
  sg13g2_slgcp_1 0.0046
  sg13g2_lgcp_1 0.0046
}
set tree_macro_cap 0.030
set tree_flop_cap  0.003
set tree_count     0

proc tree_pin_cap {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return $::tree_macro_cap
  }
  if {[dict exists $::tree_pin_caps [$master getName]]} {
    return [dict get $::tree_pin_caps [$master getName]]
  }
  return $::tree_flop_cap
}

proc tree_pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Macros in the way
# -----------------------------------------------------------------------------

# Signals cross a macro only on Metal5, which runs east-west, so a clock net
# with sinks both above and below a macro is routed around one of its ends.
# An end that lies on the core's edge can't be passed.
set tree_macro_halo [expr {5.0}]
proc tree_macro_boxes {} {
  if {[info exists ::tree_macro_list]} {
    return $::tree_macro_list
  }
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [dbu $::tree_macro_halo]
  set gap [dbu 10.0]
  set ::tree_macro_list {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set west [expr {[$box xMin] - [$core xMin] > $gap}]
    set east [expr {[$core xMax] - [$box xMax] > $gap}]
    lappend ::tree_macro_list [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] $west $east]
  }
  return $::tree_macro_list
}

# The first macro that has nodes of the group both above and below it within
# its width, or an empty list
proc tree_straddled {nodes} {
  foreach macro [tree_macro_boxes] {
    lassign $macro lx ly ux uy
    set above 0
    set below 0
    foreach node $nodes {
      lassign $node x y
      if {$x < $lx || $x > $ux} continue
      if {$y >= $uy} {
        set above 1
      } elseif {$y <= $ly} {
        set below 1
      }
    }
    if {$above && $below} {
      return $macro
    }
  }
  return {}
}

# Extra wire in database units that a net over the nodes needs to pass the
# macros between them, around the nearer end that can be passed
proc tree_detour {nodes} {
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set low_x  [tcl::mathfunc::min {*}$xs]
  set high_x [tcl::mathfunc::max {*}$xs]
  set low_y  [tcl::mathfunc::min {*}$ys]
  set high_y [tcl::mathfunc::max {*}$ys]
  set detour 0
  foreach macro [tree_macro_boxes] {
    lassign $macro lx ly ux uy west east
    if {$low_y > $ly || $high_y < $uy} continue
    if {$low_x < $lx || $high_x > $ux} continue
    set ways {}
    if {$west} {
      lappend ways [expr {2 * ($low_x - $lx)}]
    }
    if {$east} {
      lappend ways [expr {2 * ($ux - $high_x)}]
    }
    if {![llength $ways]} {
      lappend ways [expr {2 * ($ux - $lx)}]
    }
    incr detour [tcl::mathfunc::min {*}$ways]
  }
  return $detour
}

# Groups of near-equal count by recursive bisection across the wider side.
# A group that straddles a macro is first cut along the macro, so that each
# cluster and its driver lie on one side of it.
proc tree_split {nodes groups} {
  set macro [tree_straddled $nodes]
  if {[llength $macro]} {
    set middle [expr {([lindex $macro 1] + [lindex $macro 3]) / 2}]
    set below {}
    set above {}
    foreach node $nodes {
      if {[lindex $node 1] < $middle} {
        lappend below $node
      } else {
        lappend above $node
      }
    }
    set parts {}
    foreach part [list $below $above] {
      set share [expr {max(int(ceil([llength $part] / double($::tree_fanout))), \
                           int(round(double($groups) * [llength $part] / [llength $nodes])))}]
      lappend parts {*}[tree_split $part $share]
    }
    return $parts
  }
  if {$groups <= 1} {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set nodes [lsort -integer -index $axis $nodes]
  set first [expr {$groups / 2}]
  set cut [expr {int(round(double([llength $nodes]) * $first / $groups))}]
  return [concat [tree_split [lrange $nodes 0 [expr {$cut - 1}]] $first] \
                 [tree_split [lrange $nodes $cut end] [expr {$groups - $first}]]]
}

# Estimated load of a driver at x y on the given nodes, in pF
proc tree_load {nodes} {
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set load [expr {($::tree_wire_factor * [microns $span] + [microns [tree_detour $nodes]]) * $::tree_wire_cap}]
  foreach node $nodes {
    set load [expr {$load + [tree_pin_cap [lindex $node 2]]}]
  }
  return $load
}

# Groups whose load is over the strongest driver's limit are halved
proc tree_fit {groups} {
  set limit [lindex $::tree_buffer_limits end]
  set fitted {}
  foreach group $groups {
    if {[llength $group] > 1 && $::tree_load_margin * [tree_load $group] > $limit} {
      lappend fitted {*}[tree_fit [tree_split $group 2]]
    } else {
      lappend fitted $group
    }
  }
  return $fitted
}

proc tree_centre {nodes} {
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  return [list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
               [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]]
}

# A buffer at the centre of the nodes, sized for their load, driving them
proc tree_buffer {prefix nodes height} {
  set block [ord::get_db_block]
  set load [expr {$::tree_load_margin * [tree_load $nodes]}]
  foreach {name limit} $::tree_buffer_limits {
    set cell $name
    if {$load <= $limit} break
  }
  set master [[ord::get_db] findMaster $cell]
  set name "${prefix}_$::tree_count"
  incr ::tree_count
  set inst [odb::dbInst_create $block $master clkbuf_$name]

  # The buffer goes on the node nearest the centre, because a centre that
  # falls on a macro or a full region was legalized away from every node
  # (86 leaf buffers over 60 um from their nearest sink in run 16).
  lassign [tree_centre $nodes] centre_x centre_y
  set nearest ""
  foreach node $nodes {
    set distance [expr {abs([lindex $node 0] - $centre_x) + abs([lindex $node 1] - $centre_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance [lindex $node 0] [lindex $node 1]]
    }
  }
  lassign [lrange $nearest 1 2] x y
  set x [expr {$x - [$master getWidth] / 2}]
  set y [expr {$y - [$master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  foreach node $nodes {
    [lindex $node 2] connect $net
  }
  set input [$inst findITerm A]
  return [list {*}[tree_pin_location $input] $input $height]
}

# Rebuilds the tree below one clock net and returns the number of cell
# levels from the net to its flops.
proc tree_build {net prefix} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_clock_gate [$inst getMaster]] && [[$iterm getMTerm] getName] eq "CLK"} {
      tree_gate_clone [$inst getName]
    }
  }

  # Gate subtrees first, with their heights and whether they have a top buffer
  set nodes {}
  set topped {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set height 0
    if {[is_clock_gate [$inst getMaster]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lassign [tree_gate [$inst getName]] height top
      incr height
      if {$top} {
        lappend topped [llength $nodes]
      }
    }
    lappend nodes [list {*}[tree_pin_location $iterm] $iterm $height]
  }

  # A gate with a top buffer joins one level higher only below the height
  # that the net's loads give anyway (levels until at most 8 nodes are left
  # for the net's driver), so that it never adds a level above every other
  # sink.
  set loads [llength $nodes]
  set natural [expr {$loads > $::tree_fanout ? int(ceil(log($loads) / log($::tree_fanout) - 1 - 1e-9)) : 0}]
  foreach index $topped {
    set height [lindex $nodes $index 3]
    if {$height < $natural} {
      lset nodes $index 3 [expr {$height + 1}]
    }
  }
  foreach node $nodes {
    [lindex $node 2] disconnect
  }

  set level 0
  set pool [lsearch -all -inline -exact -index 3 -integer $nodes 0]
  set waiting [lsearch -all -inline -exact -index 3 -integer -not $nodes 0]
  while {[llength $waiting] || [llength $pool] > $::tree_fanout} {
    set groups [expr {int(ceil([llength $pool] / double($::tree_fanout)))}]
    incr level
    set next {}
    if {[llength $pool]} {
      foreach group [tree_fit [tree_split $pool $groups]] {
        lappend next [tree_buffer ${prefix}_$level $group $level]
      }
    }
    lappend next {*}[lsearch -all -inline -exact -index 3 -integer $waiting $level]
    set waiting [lsearch -all -inline -exact -index 3 -integer -not $waiting $level]
    set pool $next
  }
  foreach node $pool {
    [lindex $node 2] connect $net
  }
  return $level
}

# A clock gate whose sinks lie on both sides of a macro would reach one side
# round the macro (the phase unit's entry gate beside the wide sample FIFO
# set the latest core sinks in run 30). It gets a copy on the same clock and
# enable nets, each copy takes the sinks on its side, and each sits among
# its own sinks.
proc tree_gate_clone {gate_name} {
  set block [ord::get_db_block]
  set gate [$block findInst $gate_name]
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list {*}[tree_pin_location $iterm] $iterm]
    }
  }
  set macro [tree_straddled $sinks]
  if {![llength $macro]} return

  set clone [odb::dbInst_create $block [$gate getMaster] ${gate_name}_clone]
  foreach pin {CLK GATE SCE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set clone_net [odb::dbNet_create $block [$output getName]_clone]
  $clone_net setSigType CLOCK
  [$clone findITerm GCLK] connect $clone_net

  set middle [expr {([lindex $macro 1] + [lindex $macro 3]) / 2}]
  set kept {}
  set moved {}
  foreach sink $sinks {
    if {[lindex $sink 1] < $middle} {
      lappend kept $sink
    } else {
      [lindex $sink 2] disconnect
      [lindex $sink 2] connect $clone_net
      lappend moved $sink
    }
  }
  foreach {inst group} [list $gate $kept $clone $moved] {
    lassign [tree_centre $group] centre_x centre_y
    set nearest ""
    foreach node $group {
      set distance [expr {abs([lindex $node 0] - $centre_x) + abs([lindex $node 1] - $centre_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance [lindex $node 0] [lindex $node 1]]
      }
    }
    $inst setLocation [lindex $nearest 1] [lindex $nearest 2]
    $inst setPlacementStatus PLACED
  }
  puts [format "clock_tree: %s cloned across the macro at %.0f %.0f, %d sinks below and %d above" \
    $gate_name [microns [lindex $macro 0]] [microns [lindex $macro 1]] [llength $kept] [llength $moved]]
}

# A clock gate drives its top level directly where that is near and light,
# otherwise through a buffer of its own. A gate and its top buffer (about
# 0.25 and 0.20 ns at the slow corner) are later than the two buffer levels
# that they stand for, so the caller lets such a gate join the tree one
# level higher than its cell count, and the balance step pads its subtree
# instead of the rest of the tree. Returns the subtree's height and whether
# it has a top buffer.
proc tree_gate {gate_name} {
  set block [ord::get_db_block]
  set gate [$block findInst $gate_name]
  set output [[$gate findITerm GCLK] getNet]
  set prefix [string map {\\ {} . _ [ _ ] _} $gate_name]
  set height [tree_build $output $prefix]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list {*}[tree_pin_location $iterm] $iterm $height]
    }
  }
  lassign [tree_pin_location [$gate findITerm GCLK]] gate_x gate_y
  set reach 0
  foreach load $loads {
    set reach [expr {max($reach, abs([lindex $load 0] - $gate_x) + abs([lindex $load 1] - $gate_y))}]
  }
  if {$::tree_load_margin * [tree_load $loads] > $::tree_gate_load || [microns $reach] > $::tree_gate_reach} {
    foreach load $loads {
      [lindex $load 2] disconnect
    }
    set top [tree_buffer ${prefix}_top $loads [incr height]]
    [lindex $top 2] connect $output
    [[lindex $top 2] getInst] setLocation {*}[$gate getLocation]
    return [list $height 1]
  }
  return [list $height 0]
}

# Output net of a root cell (a NAND or a mux)
proc tree_root_net {root_name} {
  set root [[ord::get_db_block] findInst $root_name]
  if {$root eq "NULL"} {
    error "clock_tree: no root cell $root_name"
  }
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "clock_tree: root cell $root_name has no output"
}

# Builds one domain below its root cell, through a strong first buffer beside it
proc tree_domain {domain root_name} {
  set block [ord::get_db_block]
  set root [$block findInst $root_name]
  set output [tree_root_net $root_name]
  set height [tree_build $output $domain]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list {*}[tree_pin_location $iterm] $iterm $height]
      $iterm disconnect
    }
  }
  # One buffer takes the whole top level. Sharing it among three buffers
  # loaded the root NAND so that the core's latest sink came 0.14 ns later
  # (run 37), and each added load stretches one phase of the clock.
  set top [tree_buffer ${domain}_root $loads [incr height]]
  [lindex $top 2] connect $output
  [[lindex $top 2] getInst] setLocation {*}[$root getLocation]
  puts "clock_tree: $domain has $height levels below [$root getName]"
  return $height
}

# -----------------------------------------------------------------------------
# Repeaters on long branches
# -----------------------------------------------------------------------------

# A sink further than the repeater distance from its driver is reached
# through a chain of strong buffers laid along the L-shaped route, so that no
# clock wire runs longer than that distance. The clock nets are estimated on
# Metal3 (the global router put the trunks 80% on Metal3 to Metal5 in run
# 15), whose own RC delay over 1,000 um is about 30 ps. A repeater is then
# mostly its cell delay, and sg13g2_buf_16 takes about 0.18 ns at the slow
# corner into 1,000 um as into 500 um, so the longer step halves the
# repeaters on the long branches (five repeaters, 0.87 ns, on the way to the
# latest core sink at 500 um in run 31).
set tree_repeat_distance 1000.0
set tree_repeater        sg13g2_buf_16

# A route from one point to another as corner points: an L whose north-south
# leg crosses no macro, or else a path around the nearer end that can be
# passed, so that repeaters are laid where the wire will run.
proc tree_route {from_x from_y to_x to_y} {
  set low_y  [expr {min($from_y, $to_y)}]
  set high_y [expr {max($from_y, $to_y)}]
  set blocked_at_to 0
  set blocked_at_from 0
  set detours {}
  foreach macro [tree_macro_boxes] {
    lassign $macro lx ly ux uy west east
    if {$high_y <= $ly || $low_y >= $uy} continue
    if {$to_x > $lx && $to_x < $ux} {
      set blocked_at_to 1
    }
    if {$from_x > $lx && $from_x < $ux} {
      set blocked_at_from 1
    }
    if {$low_y < $ly && $high_y > $uy} {
      foreach end [list [expr {$west ? $lx : ""}] [expr {$east ? $ux : ""}]] {
        if {$end ne ""} {
          lappend detours [list [expr {abs($end - $from_x) + abs($to_x - $end)}] $end]
        }
      }
    }
  }
  if {!$blocked_at_to} {
    return [list $from_x $from_y $to_x $from_y $to_x $to_y]
  }
  if {!$blocked_at_from} {
    return [list $from_x $from_y $from_x $to_y $to_x $to_y]
  }
  if {[llength $detours]} {
    set end [lindex [lsort -integer -index 0 $detours] 0 1]
    return [list $from_x $from_y $end $from_y $end $to_y $to_x $to_y]
  }
  return [list $from_x $from_y $to_x $from_y $to_x $to_y]
}

proc tree_route_length {route} {
  set length 0
  for {set index 2} {$index < [llength $route]} {incr index 2} {
    lassign [lrange $route [expr {$index - 2}] [expr {$index + 1}]] x0 y0 x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

proc tree_route_point {route distance} {
  for {set index 2} {$index < [llength $route]} {incr index 2} {
    lassign [lrange $route [expr {$index - 2}] [expr {$index + 1}]] x0 y0 x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $leg || $index == [llength $route] - 2} {
      set share [expr {$leg > 0 ? min(1.0, $distance / double($leg)) : 0.0}]
      return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    set distance [expr {$distance - $leg}]
  }
}

proc tree_repeat {net} {
  set block [ord::get_db_block]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [$bterm getBBox]
      set driver_xy [list [$box xMin] [$box yMin]]
    }
  }
  if {$driver ne ""} {
    set driver_xy [tree_pin_location $driver]
  }
  if {![info exists driver_xy]} {
    return 0
  }
  lassign $driver_xy driver_x driver_y
  set step [dbu $::tree_repeat_distance]
  set master [[ord::get_db] findMaster $::tree_repeater]
  set added 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set route [tree_route $driver_x $driver_y {*}[tree_pin_location $iterm]]
    set length [tree_route_length $route]
    set count [expr {int($length / $step)}]
    if {$count < 1} continue
    $iterm disconnect
    set feed $net
    for {set index 1} {$index <= $count} {incr index} {
      lassign [tree_route_point $route [expr {double($length) * $index / ($count + 1)}]] px py
      set name "repeat_$::tree_count"
      incr ::tree_count
      set inst [odb::dbInst_create $block $master clkbuf_$name]
      $inst setLocation [expr {round($px - [$master getWidth] / 2)}] [expr {round($py - [$master getHeight] / 2)}]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $feed
      set feed [odb::dbNet_create $block clknet_$name]
      $feed setSigType CLOCK
      [$inst findITerm X] connect $feed
      incr added
    }
    $iterm connect $feed
  }
  return $added
}

# -----------------------------------------------------------------------------
# Balancing
# -----------------------------------------------------------------------------

# Subtrees whose sinks all arrive early get delay buffers ahead of their
# root, level by level from the top, until each domain's spread is within
# the goal. A node is never delayed past the domain's latest sink.
set tree_balance_goal   0.30
set tree_balance_buffer sg13g2_buf_4
set tree_balance_step   0.14
set tree_balance_margin 0.03

proc tree_sinks_below {inst} {
  set sinks {}
  set pending [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    $iterm getNet
  }]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[string match sg13g2_buf_* [$master getName]] || [is_clock_gate $master]} {
        if {[is_clock_gate $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
        lappend pending {*}[lmap out [output_iterms $load] {$out getNet}]
      } elseif {[$master isSequential] || [$master isBlock]} {
        lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Latest rising clock edge at a pin. The enables of the glitch-free muxes'
# NAND gates reach the trees as data through the gates, and the plain
# arrival property would take those in.
proc tree_arrival {pin_name} {
  sta::find_timing_cmd 0
  return [tree_arrival_found $pin_name]
}

proc tree_arrival_found {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ \S+ \^ \(clock prop\)} [$path tag]]} continue
    set time [expr {[$path arrival] * 1e9}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# Arrivals of the pins that a clock reaches, by pin
proc tree_timed {pins} {
  sta::find_timing_cmd 0
  set arrivals [dict create]
  foreach pin $pins {
    set time [tree_arrival_found $pin]
    if {$time ne ""} {
      dict set arrivals $pin $time
    }
  }
  return $arrivals
}

# Tree cells of one domain by depth below the root
proc tree_levels {root_name} {
  set block [ord::get_db_block]
  set levels {}
  set pending [list [tree_root_net $root_name]]
  while {[llength $pending]} {
    set next {}
    set level {}
    foreach net $pending {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[string match sg13g2_buf_* [$master getName]] \
            || ([is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK")} {
          lappend level $load
          lappend next {*}[lmap out [output_iterms $load] {$out getNet}]
        }
      }
    }
    if {[llength $level]} {
      lappend levels $level
    }
    set pending $next
  }
  return $levels
}

proc tree_balance {domain root_name} {
  set block [ord::get_db_block]
  set added 0
  set depth 0
  foreach level [tree_levels $root_name] {
    incr depth
    estimate_parasitics -placement
    set arrivals [tree_timed [tree_sinks_below [$block findInst $root_name]]]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set floor [expr {$latest - $::tree_balance_goal}]
    set level_added 0
    foreach inst $level {
      set times {}
      foreach pin [tree_sinks_below $inst] {
        if {[dict exists $arrivals $pin]} {
          lappend times [dict get $arrivals $pin]
        }
      }
      if {![llength $times]} continue
      set early [tcl::mathfunc::min {*}$times]
      set late [tcl::mathfunc::max {*}$times]
      set count [expr {min(int(ceil(($floor - $early) / $::tree_balance_step)), \
                           int(floor(($latest - $late - $::tree_balance_margin) / $::tree_balance_step)))}]
      set input [expr {[is_clock_gate [$inst getMaster]] ? "CLK" : "A"}]
      for {set step 0} {$step < $count} {incr step} {
        set iterm [$inst findITerm $input]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $::tree_balance_buffer -net [[$iterm getNet] getName] \
          -load_pins [list [$inst getName]/$input] -location [list [microns $x] [microns $y]] \
          -buffer_name clkbuf_trim_${domain}_$::tree_count -net_name clknet_trim_${domain}_$::tree_count
        incr ::tree_count
        [[$inst findITerm $input] getNet] setSigType CLOCK
        incr level_added
      }
    }
    puts [format "clock_tree: %s level %d: %d delay buffers, latest sink %.3f ns" $domain $depth $level_added $latest]
    incr added $level_added
  }
  return $added
}

# -----------------------------------------------------------------------------
# Delay buffers on extracted parasitics
# -----------------------------------------------------------------------------

# Balancing on placement estimates leaves some padded subtrees latest once
# the tree is routed. With extracted parasitics loaded, delay buffers come
# out of each padded subtree whose sinks arrive after the latest that any
# sink would arrive with no delay buffer above it, as far as the domain's
# earliest sink allows, from the root down.
proc tree_unpad {domain root_name} {
  set block [ord::get_db_block]
  set arrival [dict create]
  set arrival [tree_timed [tree_sinks_below [$block findInst $root_name]]]
  set earliest [tcl::mathfunc::min {*}[dict values $arrival]]

  # Chains of delay buffers, each with the tree cell it feeds
  set chains {}
  foreach level [tree_levels $root_name] {
    foreach inst $level {
      if {![string match clkbuf_trim_* [$inst getName]]} continue
      set driver ""
      foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver ne "" && [string match clkbuf_trim_* [$driver getName]]} continue
      set chain [list $inst]
      set node $inst
      while {1} {
        set loads [lmap iterm [[[$node findITerm X] getNet] getITerms] {
          if {![$iterm isInputSignal]} continue
          $iterm getInst
        }]
        set node [lindex $loads 0]
        if {[llength $loads] != 1 || ![string match clkbuf_trim_* [$node getName]]} break
        lappend chain $node
      }
      lappend chains [list $chain $node]
    }
  }
  # The latest that any sink would arrive with every delay buffer above it
  # taken out
  set bare $arrival
  foreach entry $chains {
    lassign $entry chain node
    set input [expr {[is_clock_gate [$node getMaster]] ? "CLK" : "A"}]
    set padding [expr {[tree_arrival [$node getName]/$input] - [tree_arrival [[lindex $chain 0] getName]/A]}]
    foreach pin [tree_sinks_below $node] {
      dict set bare $pin [expr {[dict get $bare $pin] - $padding}]
    }
  }
  set ceiling [tcl::mathfunc::max {*}[dict values $bare]]

  set removed {}
  foreach entry $chains {
    lassign $entry chain node
    set input [expr {[is_clock_gate [$node getMaster]] ? "CLK" : "A"}]
    set sinks [tree_sinks_below $node]
    set times [lmap pin $sinks {dict get $arrival $pin}]
    set late [tcl::mathfunc::max {*}$times]
    set early [tcl::mathfunc::min {*}$times]
    set next [tree_arrival [$node getName]/$input]
    set gain 0.0
    foreach trim [lreverse $chain] {
      set delay [expr {$next - [tree_arrival [$trim getName]/A]}]
      set next [tree_arrival [$trim getName]/A]
      if {$late - $gain <= $ceiling || $early - $gain - $delay < $earliest} break
      set gain [expr {$gain + $delay}]
      lappend removed [$trim getName]
    }
    foreach pin $sinks {
      dict set arrival $pin [expr {[dict get $arrival $pin] - $gain}]
    }
  }
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  set times [dict values $arrival]
  puts [format "clock_tree: %s: %d delay buffers out, latest sink without them %.3f ns, sinks now %.3f to %.3f ns" \
    $domain [llength $removed] $ceiling [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  return [llength $removed]
}

# -----------------------------------------------------------------------------
# Clock nets over the fanout limit
# -----------------------------------------------------------------------------

# A clock net over the fanout limit has its loads shared out among copies
# of its driver, on the same input nets and beside it, grouped by location,
# so that no sink changes level and the driver's own input net gains only a
# short stub. Antenna diodes count as load capacitance but not as fanout at
# sign-off, so they are left out of the count and stay on the net. A copy of
# the core root buffer for one diode moved every core sink (run 40).
set tree_split_count 0
proc tree_fanout_split {} {
  set block [ord::get_db_block]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::route_diode} {
        lappend loads [list {*}[tree_pin_location $iterm] $iterm]
      }
    }
    if {$driver eq "" || [llength $loads] <= $::tree_fanout} continue
    if {![string match clkbuf_* [$driver getName]] && ![is_clock_gate [$driver getMaster]]} continue
    set groups [expr {int(ceil([llength $loads] / double($::tree_fanout)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set loads [lsort -integer -index 0 $loads]
    for {set first $size} {$first < [llength $loads]} {incr first $size} {
      set name "split_$::tree_split_count"
      incr ::tree_split_count
      set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_$name]
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set copy_net [odb::dbNet_create $block clknet_$name]
      $copy_net setSigType CLOCK
      foreach iterm [$copy getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $copy_net
        }
      }
      foreach load [lrange $loads $first [expr {$first + $size - 1}]] {
        [lindex $load 2] disconnect
        [lindex $load 2] connect $copy_net
      }
      $copy setLocation {*}[$driver getLocation]
      $copy setPlacementStatus PLACED
      incr added
    }
  }
  return $added
}

# -----------------------------------------------------------------------------
# Skew below each root
# -----------------------------------------------------------------------------

# Skew is read below the test muxes, which every mode shares, so that stages
# timed in different modes compare. Each stage writes its figures, and a stage
# that edits the clock nets checks them against the stage before it.
set tree_skew_goal      0.45
set tree_skew_tolerance 0.01

proc tree_skew {root_name} {
  set block [ord::get_db_block]
  set times [dict values [tree_timed [tree_sinks_below [$block findInst $root_name]]]]
  if {![llength $times]} {
    error "clock_tree: no timed sinks below $root_name"
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc tree_skew_write {stage file} {
  set rows {}
  set channel [open $file w]
  puts $channel [format "%-8s %8s %8s %8s" domain earliest latest skew]
  foreach {domain root} $::scan_roots {
    lassign [tree_skew $root] early late
    set skew [expr {$late - $early}]
    puts $channel [format "%-8s %8.3f %8.3f %8.3f" $domain $early $late $skew]
    puts [format "clock_tree: %s: %s skew %.3f ns (sinks %.3f to %.3f ns), goal %.2f ns" \
      $stage $domain $skew $early $late $::tree_skew_goal]
    dict set rows $domain $skew
  }
  close $channel
  return $rows
}

proc tree_skew_read {file} {
  if {![file exists $file]} {
    error "clock_tree: no skew figures in $file"
  }
  set rows {}
  set channel [open $file]
  gets $channel
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+([0-9.]+)$} $line -> domain skew]} {
      dict set rows $domain $skew
    } else {
      error "clock_tree: unread line in $file: $line"
    }
  }
  close $channel
  return $rows
}

# Fails when any domain's skew grew past the earlier figures
proc tree_skew_compare {stage file earlier_file} {
  set now [tree_skew_read $file]
  set before [tree_skew_read $earlier_file]
  if {![dict size $now]} {
    error "clock_tree: no skew figures in $file"
  }
  set grown {}
  dict for {domain skew} $now {
    if {![dict exists $before $domain]} {
      error "clock_tree: no $domain skew in $earlier_file"
    }
    if {$skew > [dict get $before $domain] + $::tree_skew_tolerance} {
      lappend grown [format "%s %.3f ns after %.3f ns" $domain $skew [dict get $before $domain]]
    }
  }
  if {[llength $grown]} {
    error "clock_tree: $stage: skew grew past the stage before it: [join $grown {, }]"
  }
  puts "clock_tree: $stage: no skew grew past the stage before it"
}

proc tree_skew_check {stage file earlier_file} {
  tree_skew_write $stage $file
  tree_skew_compare $stage $file $earlier_file
}
