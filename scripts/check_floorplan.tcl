# =============================================================================
# check_floorplan.tcl : placed database against floorplan and scan targets
# =============================================================================

source flow/settings.tcl
source flow/scan.tcl

set database [setting CHECK_DATABASE ""]
if {$database eq "" || ![file exists $database]} {
  puts "check_floorplan: no database '$database'"
  exit 1
}
read_db $database
set block [ord::get_db_block]

set passed 0
set failed 0
proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passed
  } else {
    incr ::failed
    puts "FAIL: $message"
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  return [expr {$alx < $bux && $blx < $aux && $aly < $buy && $bly < $auy}]
}

proc covers {outer inner} {
  lassign $outer olx oly oux ouy
  lassign $inner ilx ily iux iuy
  return [expr {$olx <= $ilx + 1e-6 && $oly <= $ily + 1e-6 && $oux >= $iux - 1e-6 && $ouy >= $iuy - 1e-6}]
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Input pins that a net reaches, through repair buffers
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend loads {*}[loads_through_buffers [[$inst findITerm X] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# The net ahead of any repair buffers that drive this one
proc source_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
      return [source_net [[[$iterm getInst] findITerm A] getNet]]
    }
  }
  return $net
}

lassign [box_microns [$block getDieArea]] die_lx die_ly die_ux die_uy
lassign [box_microns [$block getCoreArea]] core_lx core_ly core_ux core_uy
set keepout [list $die_lx $die_ly [expr {$die_lx + $keepout_size}] [expr {$die_ly + $keepout_size}]]

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set keepout_in_core [expr {(min($core_ux, [lindex $keepout 2]) - $core_lx) * (min($core_uy, [lindex $keepout 3]) - $core_ly)}]
set used [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_in_core)}]
puts [format "utilization %.2f%% (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2)" \
  $used $cell_area $macro_area [expr {$core_area - $keepout_in_core}]]
expect {abs($used - 100.0 * $utilization) <= 1.0} \
  [format "utilization %.2f%% is not %.0f%% +/- 1" $used [expr {100.0 * $utilization}]]
set ratio [expr {($die_ux - $die_lx) / ($die_uy - $die_ly)}]
expect {abs($ratio - $aspect_ratio) <= 0.02} [format "aspect ratio %.3f is not %.2f" $ratio $aspect_ratio]

# -----------------------------------------------------------------------------
# Keep-out
# -----------------------------------------------------------------------------

set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [box_microns [$inst getBBox]] $keepout]} {
    lappend intruders [$inst getName]
  }
}
expect {[llength $intruders] == 0} "cells in the keep-out: [lrange $intruders 0 4]"

set grid_shapes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlaps [box_microns $shape] $keepout]} {
        incr grid_shapes
      }
    }
  }
}
expect {$grid_shapes == 0} "$grid_shapes supply shapes in the keep-out"

set hard 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [box_microns [$blockage getBBox]] $keepout]} {
    set hard 1
  }
}
expect {$hard} "no hard placement blockage over the keep-out"

set obstructed {}
foreach obstruction [$block getObstructions] {
  if {[covers [box_microns [$obstruction getBBox]] $keepout]} {
    lappend obstructed [[[$obstruction getBBox] getTechLayer] getName]
  }
}
set open_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [lsearch $obstructed [$layer getName]] < 0} {
    lappend open_layers [$layer getName]
  }
}
expect {[llength $open_layers] == 0} "no obstruction over the keep-out on $open_layers"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

proc macro_box {leaf} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *$leaf.u_macro [$inst getName]]} {
      return [list $inst [box_microns [$inst getBBox]]]
    }
  }
  return {}
}

set edge_tolerance $row_height
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
set planned_count [expr {[llength $macro_plan] / 3}]
expect {$macro_count == $planned_count} "$macro_count macros for $planned_count planned"

set box(keepout) $keepout
set middle [expr {($core_ly + $core_uy) / 2.0}]
foreach {leaf orientation rule} $macro_plan {
  set found [macro_box $leaf]
  if {![llength $found]} {
    expect 0 "macro $leaf is missing"
    continue
  }
  lassign $found inst box($leaf)
  lassign $box($leaf) lx ly ux uy
  expect {[$inst getOrient] eq $orientation} "$leaf is [$inst getOrient], planned $orientation"
  expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$leaf is not fixed"
  lassign $rule edge anchor
  switch -- $edge {
    west  { expect {abs($lx - $core_lx) < $edge_tolerance} "$leaf is off the west edge" }
    east  { expect {abs($core_ux - $ux) < $edge_tolerance} "$leaf is off the east edge" }
    south { expect {abs($ly - $core_ly) < $edge_tolerance} "$leaf is off the south edge" }
    north { expect {abs($core_uy - $uy) < $edge_tolerance} "$leaf is off the north edge" }
  }
  switch -- $anchor {
    above_keepout   { set offset [expr {$ly - [lindex $keepout 3]}]; set planned [lindex $rule 2] }
    above           { set offset [expr {$ly - [lindex $box([lindex $rule 2]) 3]}]; set planned [lindex $rule 3] }
    from_west       { set offset [expr {$lx - $core_lx}]; set planned [lindex $rule 2] }
    east_of         { set offset [expr {$lx - [lindex $box([lindex $rule 2]) 2]}]; set planned [lindex $rule 3] }
    east_of_keepout { set offset [expr {$lx - [lindex $keepout 2]}]; set planned [lindex $rule 2] }
    from_east       { set offset [expr {$core_ux - $ux}]; set planned [lindex $rule 2] }
    west_of         { set offset [expr {[lindex $box([lindex $rule 2]) 0] - $ux}]; set planned [lindex $rule 3] }
  }
  expect {$offset >= $planned - 1e-6 && $offset < $planned + $edge_tolerance} \
    [format "%s lies %.2f um from its anchor, planned %.2f" $leaf $offset $planned]
}

# Metal5 straps of both supplies cross every macro.
foreach {leaf orientation rule} $macro_plan {
  if {![info exists box($leaf)]} continue
  foreach net {VDD VSS} {
    set crossing 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "Metal5" && [overlaps [box_microns $shape] $box($leaf)]} {
          incr crossing
        }
      }
    }
    expect {$crossing > 0} "no $net strap on Metal5 crosses $leaf"
  }
}

# -----------------------------------------------------------------------------
# Pins by interface
# -----------------------------------------------------------------------------

proc pin_place {bterm} {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      lassign [box_microns $shape] lx ly ux uy
      return [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}] [[$shape getTechLayer] getName]]
    }
  }
  return {}
}

set pin_rules [list \
  {adc_*}                 west  [list [lindex $box(u_fifo_narrow) 3] [lindex $box(u_fifo_wide) 1]] \
  {clk_smp_*}             south [list [lindex $keepout 2] [lindex $box(u_delay32) 0]] \
  {clk_core rst_* scan_*} north [list [lindex $box(u_delay128) 2] [lindex $box(u_delay64) 0]] \
  {clk_fab}               north [list [lindex $box(u_delay64) 2] $core_ux] \
  {ahb_*}                 east  [list $middle $core_uy] \
  {pt_*}                  east  [list [lindex $box(u_spectrum_pong) 3] $middle]]

set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set rule ""
  foreach {patterns edge span} $pin_rules {
    foreach pattern $patterns {
      if {$rule eq "" && [string match $pattern $name]} {
        set rule [list $edge $span]
      }
    }
  }
  if {$rule eq ""} {
    lappend misplaced "$name belongs to no interface"
    continue
  }
  lassign $rule edge span
  set place [pin_place $bterm]
  if {![llength $place]} {
    lappend misplaced "$name has no pin"
    continue
  }
  lassign $place x y layer
  lassign $span from to
  switch -- $edge {
    west  { set on_edge [expr {abs($x - $die_lx) < 1.0}]; set along $y; set want $pin_layer_horizontal }
    east  { set on_edge [expr {abs($x - $die_ux) < 1.0}]; set along $y; set want $pin_layer_horizontal }
    south { set on_edge [expr {abs($y - $die_ly) < 1.0}]; set along $x; set want $pin_layer_vertical }
    north { set on_edge [expr {abs($y - $die_uy) < 1.0}]; set along $x; set want $pin_layer_vertical }
  }
  if {!$on_edge || $along < $from || $along > $to} {
    lappend misplaced [format "%s at %.2f %.2f is not on the %s edge between %.2f and %.2f" $name $x $y $edge $from $to]
  }
  if {$layer ne $want} {
    lappend misplaced "$name is on $layer, not $want"
  }
}
foreach line [lrange $misplaced 0 9] {
  puts "  $line"
}
expect {[llength $misplaced] == 0} "[llength $misplaced] ports off their interface's edge or layer"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

set domain_of {}
dict for {domain flops} [scan_domains] {
  foreach inst $flops {
    dict set domain_of [$inst getName] $domain
  }
}

set stitched {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  while {$net ne "NULL"} {
    set next {}
    foreach iterm [loads_through_buffers $net] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} break
    set inst [lindex $next 0]
    if {[dict exists $stitched [$inst getName]]} break
    dict set stitched [$inst getName] $index
    lappend chain $inst
    set net [[$inst findITerm Q] getNet]
  }
  expect {[llength $chain] > 0} "chain $index holds no flop"
  if {![llength $chain]} continue
  expect {[llength $chain] <= $scan_max_length} "chain $index holds [llength $chain] flops"
  set domains [lsort -unique [lmap inst $chain {
    expr {[dict exists $domain_of [$inst getName]] ? [dict get $domain_of [$inst getName]] : "none"}
  }]]
  expect {[llength $domains] == 1 && $domains ne "none"} "chain $index spans domains $domains"
  set last [lindex $chain end]
  expect {![string match *sync_stage1* [$last getName]]} "chain $index ends on first stage [$last getName]"

  set port [source_net [[$block findBTerm "scan_out\[$index\]"] getNet]]
  set gate ""
  foreach iterm [$port getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  set gated 0
  if {$gate ne "" && [string match sg13g2_and2* [[$gate getMaster] getName]]} {
    set inputs [lmap pin {A B} {[source_net [[$gate findITerm $pin] getNet]] getName}]
    set last_net [[$last findITerm Q] getNet]
    set gated [expr {[[[$block findBTerm scan_mode] getNet] getName] in $inputs && [$last_net getName] in $inputs}]
  }
  expect {$gated} "scan_out\[$index\] is not its last flop gated by scan_mode"
  puts [format "chain %2d: %4d flops, %s" $index [llength $chain] $domains]
}

set loose {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![dict exists $stitched [$inst getName]]} {
    lappend loose [$inst getName]
  }
}
expect {[llength $loose] == 0} "[llength $loose] scan flops on no chain: [lrange $loose 0 4]"

# A first stage may feed only the one flop that follows it.
set spread {}
foreach inst [$block getInsts] {
  if {![string match *sync_stage1* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set loads [lsort -unique [lmap iterm [loads_through_buffers [[$inst findITerm Q] getNet]] {
    [$iterm getInst] getName
  }]]
  if {[llength $loads] != 1} {
    lappend spread "[$inst getName] ([llength $loads])"
  }
}
expect {[llength $spread] == 0} "first stages feeding more than one cell: [lrange $spread 0 4]"

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

expect {$min_route_layer eq "Metal1" && $max_route_layer eq "Metal5"} \
  "signal layers are $min_route_layer to $max_route_layer"

set top_level [[[ord::get_db_tech] findLayer $max_route_layer] getRoutingLevel]
set supply_layers {}
set signal_layers {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          dict set supply_layers [[$shape getTechLayer] getName] 1
        }
      }
    }
  } elseif {[set wire [$net getWire]] ne "NULL"} {
    foreach shape [$wire getShapes] {
      set layer [$shape getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        dict set signal_layers [$layer getName] 1
      }
    }
  }
}
set stray [lmap layer [dict keys $supply_layers] {
  if {$layer in {Metal1 Metal4 Metal5 TopMetal1}} continue
  set layer
}]
expect {[llength $stray] == 0} "supply shapes on $stray"
expect {[dict size $signal_layers] == 0} "signal wires on [dict keys $signal_layers]"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
