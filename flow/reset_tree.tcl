# =============================================================================
# reset_tree.tcl : reset and scan enable nets as clustered buffer trees
# =============================================================================

# Each net's sinks are cut by recursive bisection into clusters of at most
# 8 (the kit's fanout limit). Every cluster gets a buffer on its most central
# sink, sized for the cluster's pins and wire, and the buffers are clustered
# again until at most 8 remain. A root buffer beside the driver takes them,
# because the drivers are small gates or input ports.

# Nets with this many asynchronous reset or scan enable pins
set reset_tree_min_sinks   100
set reset_tree_pins        {RESET_B SCE}

# Wire estimate in pF per um, as in the kit's signal wire, and the Steiner
# length over the box's half perimeter
set reset_tree_wire_cap    0.000173
set reset_tree_wire_factor 1.3

# A node further than the reach in um from its buffer gets repeaters, so
# that wire resistance adds little to the slew.
set reset_tree_fanout      8
set reset_tree_reach       400.0
set reset_tree_count       0

# Largest load in pF for 0.2 ns of output slew at the slow corner, read from
# the Liberty transition tables at 0.17 ns of input slew
set reset_tree_buffers {
  sg13g2_buf_1   0.030
  sg13g2_buf_2   0.059
  sg13g2_buf_4   0.116
  sg13g2_buf_8   0.236
  sg13g2_buf_16  0.469
}

proc reset_tree_pin_cap {iterm} {
  set cell [[[$iterm getInst] getMaster] getName]
  set key $cell/[[$iterm getMTerm] getName]
  if {![info exists ::reset_tree_pin_caps($key)]} {
    set lib_pin [get_lib_pins sg13g2_stdcell_$::corner_suffix(slow)/$key]
    set ::reset_tree_pin_caps($key) [get_property $lib_pin capacitance]
  }
  return $::reset_tree_pin_caps($key)
}

proc reset_tree_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of near-equal count by recursive bisection across the wider side
proc reset_tree_split {nodes groups} {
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
  return [concat [reset_tree_split [lrange $nodes 0 [expr {$cut - 1}]] $first] \
                 [reset_tree_split [lrange $nodes $cut end] [expr {$groups - $first}]]]
}

# The node nearest the centre of the nodes' box
proc reset_tree_centre {nodes} {
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set centre_x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
  set nearest ""
  foreach node $nodes {
    set distance [expr {abs([lindex $node 0] - $centre_x) + abs([lindex $node 1] - $centre_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance [lindex $node 0] [lindex $node 1]]
    }
  }
  return [lrange $nearest 1 2]
}

# A buffer at the location, sized for the nodes' pins and wire, driving them
proc reset_tree_buffer {prefix nodes location} {
  set block [ord::get_db_block]
  lassign $location x y
  set xs [concat $x [lmap node $nodes {lindex $node 0}]]
  set ys [concat $y [lmap node $nodes {lindex $node 1}]]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set load [expr {$::reset_tree_wire_factor * [microns $span] * $::reset_tree_wire_cap}]
  foreach node $nodes {
    set load [expr {$load + [reset_tree_pin_cap [lindex $node 2]]}]
  }
  foreach {cell limit} $::reset_tree_buffers {
    if {$load <= $limit} break
  }
  set master [[ord::get_db] findMaster $cell]

  set name ${prefix}_$::reset_tree_count
  incr ::reset_tree_count
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_branch]
  [$inst findITerm X] connect $net
  foreach node $nodes {
    [lindex $node 2] connect $net
  }
  set input [$inst findITerm A]
  return [list {*}[reset_tree_location $input] $input]
}

# Nodes further than the reach from the location are fed through repeaters
# spaced evenly on the L-shaped route, laid from the node back.
proc reset_tree_drive {prefix nodes location} {
  lassign $location from_x from_y
  set step [dbu $::reset_tree_reach]
  set fed {}
  foreach node $nodes {
    lassign $node to_x to_y
    set run_x [expr {abs($to_x - $from_x)}]
    set length [expr {$run_x + abs($to_y - $from_y)}]
    set repeaters [expr {$length / $step}]
    for {set index $repeaters} {$index > 0} {incr index -1} {
      set distance [expr {$length * $index / ($repeaters + 1)}]
      if {$distance <= $run_x} {
        set x [expr {$from_x + ($to_x >= $from_x ? $distance : -$distance)}]
        set y $from_y
      } else {
        set x $to_x
        set y [expr {$from_y + ($to_y >= $from_y ? $distance - $run_x : $run_x - $distance)}]
      }
      set node [reset_tree_buffer ${prefix}_repeater [list $node] [list $x $y]]
    }
    lappend fed $node
  }
  return [reset_tree_buffer $prefix $fed $location]
}

# Rebuilds the net below its driver and returns the number of buffer levels
proc reset_tree_build {net} {
  set prefix [string map {\\ {} . _ [ _ ] _} [$net getName]]
  set nodes {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend nodes [list {*}[reset_tree_location $iterm] $iterm]
    } elseif {[$iterm isOutputSignal]} {
      set driver [reset_tree_location $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set driver [list [$box xMin] [$box yMin]]
  }
  foreach node $nodes {
    [lindex $node 2] disconnect
  }

  set level 0
  while {[llength $nodes] > $::reset_tree_fanout} {
    incr level
    set groups [expr {int(ceil([llength $nodes] / double($::reset_tree_fanout)))}]
    set next {}
    foreach group [reset_tree_split $nodes $groups] {
      lappend next [reset_tree_drive ${prefix}_$level $group [reset_tree_centre $group]]
    }
    set nodes $next
  }
  set root [reset_tree_drive ${prefix}_root $nodes $driver]
  [lindex $root 2] connect $net
  return [incr level]
}

# Signal nets with many asynchronous reset or scan enable pins
proc reset_tree_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in $::reset_tree_pins} {
        incr sinks
      }
    }
    if {$sinks >= $::reset_tree_min_sinks} {
      lappend found $net
    }
  }
  return $found
}
