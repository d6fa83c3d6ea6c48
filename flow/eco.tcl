# =============================================================================
# eco.tcl : timing repair on the routed database, then incremental routing
# =============================================================================

source flow/common.tcl
source flow/slack.tcl

set stage_in  [setting FLOW_STAGE_IN route]
set stage_out [setting FLOW_STAGE_OUT eco]
set mode      [setting FLOW_MODE fast]

load_stage $stage_in
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints $mode
set block [ord::get_db_block]

# Parasitics come from flow/extract.tcl, run on the same stage beforehand.
# With them loaded, the resizer sizes and swaps pins but can't buffer, and
# adding placement estimates on top stops it (EST-0104).
foreach corner $corner_names {
  read_spef -corner $corner $build_dir/${stage_in}_rc_$corner.spef
}
set rows [slack_rows before $mode]

# -----------------------------------------------------------------------------
# Snapshot of cells and nets
# -----------------------------------------------------------------------------

# Instance location and master, and each net's pins, so that only the nets
# that the repair touches lose their wires.
proc cell_state {inst} {
  return "[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]"
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# -----------------------------------------------------------------------------
# Layout rules of the first routed database
# -----------------------------------------------------------------------------

# A database placed before the floorplan kept cells off the macros' sides
# gets the side strips as placement blockages, and the cells in them move
# out. On a later floorplan the strips are already empty.
set evicted [dict create]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set side [dbu $macro_side_keepout]
  set end [dbu $macro_row_halo]
  foreach strip [list \
      [list [expr {[$box xMin] - $side}] [expr {[$box yMin] - $end}] [$box xMin] [expr {[$box yMax] + $end}]] \
      [list [$box xMax] [expr {[$box yMin] - $end}] [expr {[$box xMax] + $side}] [expr {[$box yMax] + $end}]]] {
    lassign $strip lx ly ux uy
    set blockage [odb::dbBlockage_create $block $lx $ly $ux $uy]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set cell [$inst getBBox]
      if {[$cell xMax] > $lx && [$cell xMin] < $ux && [$cell yMax] > $ly && [$cell yMin] < $uy} {
        dict set evicted [$inst getName] 1
      }
    }
  }
}
puts "eco: [dict size $evicted] cells move out of the macro side strips"

# They move ahead of the repair, so that it times them where they land.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $evicted [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Pins drawn smaller than the metal's minimum area are lengthened inward.
set pin_area_min [expr {[dbu $pin_width] * [dbu $pin_length]}]
set lengthened 0
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] lx ly ux uy
      if {($ux - $lx) * ($uy - $ly) >= $pin_area_min} continue
      set length [dbu $pin_length]
      if {$lx <= [$die xMin]} {
        set ux [expr {$lx + $length}]
      } elseif {$ux >= [$die xMax]} {
        set lx [expr {$ux - $length}]
      } elseif {$ly <= [$die yMin]} {
        set uy [expr {$ly + $length}]
      } else {
        set ly [expr {$uy - $length}]
      }
      odb::dbBox_destroy $shape
      odb::dbBox_create $bpin $layer $lx $ly $ux $uy
      incr lengthened
    }
  }
}
puts "eco: $lengthened pins lengthened to the minimum metal area"

# -----------------------------------------------------------------------------
# Repair on extracted parasitics
# -----------------------------------------------------------------------------

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_min_layer-$max_route_layer
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# -----------------------------------------------------------------------------
# Clock skew against the stage before
# -----------------------------------------------------------------------------

# The extracted tree's skew is read before any edit. A round after the first
# fails when the edits of the round before it let the skew grow.
source flow/scan.tcl
source flow/clock_tree.tcl
set_propagated_clock [all_clocks]
set earlier_stage [dict get {route "" eco route eco2 eco eco3 eco2} $stage_in]
set skew_file $build_dir/reports/tree_skew_$stage_in.txt
if {$earlier_stage eq ""} {
  tree_skew_write $stage_in $skew_file
} else {
  tree_skew_check $stage_in $skew_file $build_dir/reports/tree_skew_$earlier_stage.txt
}

# -----------------------------------------------------------------------------
# Clock edges mended at their own level
# -----------------------------------------------------------------------------

# FLOW_ECO_CLOCK_MOVES=1 (first round) also takes out delay buffers and
# splits nets over the fanout limit, "slew" mends slow edges only, and 0
# leaves the clock nets as routed. A clock edit never adds a cell in series,
# so every sink keeps its level: a driver is made larger, or a copy of it on
# the same input net takes some of its loads.
set clock_moves [setting FLOW_ECO_CLOCK_MOVES 1]
set clock_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc clock_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A copy of a tree buffer or clock gate, on the same input nets, that takes
# the given load pins; it stands at the loads' centre, or halfway to them when
# they are far.
set clock_copies 0
proc clock_copy {driver load_pins {beside 0}} {
  set block [ord::get_db_block]
  set name "clkbuf_copy_$::clock_copies"
  incr ::clock_copies
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set net [odb::dbNet_create $block clknet_copy_$::clock_copies]
  $net setSigType CLOCK
  foreach iterm [$copy getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  set xs {}
  set ys {}
  foreach pin_name $load_pins {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    lassign [tree_pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
    $iterm disconnect
    $iterm connect $net
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [$driver getLocation] driver_x driver_y
  if {$beside} {
    set x $driver_x
    set y $driver_y
  } elseif {abs($x - $driver_x) + abs($y - $driver_y) > [dbu 300.0]} {
    set x [expr {($x + $driver_x) / 2}]
    set y [expr {($y + $driver_y) / 2}]
  }
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  return $name
}

proc clock_load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [list {*}[tree_pin_location $iterm] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

proc is_tree_driver {inst} {
  return [expr {[string match clkbuf_* [$inst getName]] || [is_clock_gate [$inst getMaster]]}]
}

# Every clock edit is decided on the extracted timing first, and then made
# in the database. Timing after a change stops with GRT-0703, because a
# changed net still carries its routed wire.

# Delay buffers that balanced the trees on placement estimates come out where
# the extracted tree makes their subtree the latest (first round only). Each
# load of such a buffer joins the buffer's input net.
set ::trims_out {}
if {$clock_moves eq "1"} {
  rename remove_buffers remove_buffers_now
  proc remove_buffers {args} {
    lappend ::trims_out {*}$args
  }
  foreach {domain root} $scan_roots {
    tree_unpad $domain $root
  }
  rename remove_buffers ""
  rename remove_buffers_now remove_buffers
}

# Loads whose slew at the slow corner is over 0.20 ns, about 0.14 ns at
# typical, get a larger driver, or a copy of a driver that is already the
# largest.
set slew_limit 0.20
set slow_edges {}
if {$clock_moves in {1 slew}} {
  foreach net [$block getNets] {
    set driver [clock_driver_of $net]
    if {$driver eq "" || ![is_tree_driver $driver]} continue
    set slow {}
    foreach load [clock_load_pins $net] {
      if {[get_property [get_pins [lindex $load 2]] slew_max] > $slew_limit} {
        lappend slow [lindex $load 2]
      }
    }
    if {[llength $slow]} {
      lappend slow_edges [list [$driver getName] [$net getName] $slow]
    }
  }
}

foreach name $::trims_out {
  set trim [$block findInst $name]
  set input [[$trim findITerm A] getNet]
  set output [[$trim findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $trim} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $trim
  odb::dbNet_destroy $output
}
puts "eco: [llength $::trims_out] delay buffers out of the clock trees"

set resized 0
set copied 0
foreach edge $slow_edges {
  lassign $edge driver_name net_name slow
  set driver [$block findInst $driver_name]
  if {$driver eq "NULL"} continue
  set slow [lmap pin_name $slow {
    if {[$block findInst [file dirname $pin_name]] eq "NULL"} continue
    set pin_name
  }]
  if {![llength $slow]} continue
  set size [lsearch -exact $clock_sizes [[$driver getMaster] getName]]
  set parent ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set parent [clock_driver_of [$iterm getNet]]
    }
  }
  if {$size >= 0 && $size < [llength $clock_sizes] - 1} {
    $driver swapMaster [[ord::get_db] findMaster [lindex $clock_sizes [incr size]]]
    puts "eco: [llength $slow] loads of $net_name over $slew_limit ns, $driver_name now [lindex $clock_sizes $size]"
    incr resized
  } elseif {$parent ne "" && [string match clkbuf_* [$parent getName]] \
      && [[$parent getMaster] getName] in {sg13g2_buf_8 sg13g2_buf_16}} {
    puts "eco: [llength $slow] loads of $net_name over $slew_limit ns move to [clock_copy $driver $slow]"
    incr copied
  } else {
    # A copy on a clock gate's output doubled the gate's load and made its
    # whole subtree 0.9 ns late (run 24), so such an edge is left.
    puts "eco: [llength $slow] loads of $net_name over $slew_limit ns left, its driver's parent can't take a copy"
  }
}
puts "eco: slow clock edges: $resized drivers made larger, $copied driver copies"

if {$clock_moves eq "1"} {

  # Clock nets over the fanout limit of 8 are shared out before the skew of
  # the routed tree is read. Diodes are not counted.
  puts "eco: [tree_fanout_split] driver copies share clock nets over the fanout limit"

  # The root chain is placed as one group, but legalization can pull a
  # glitch-free mux's output NAND away from its gates. A weak NAND output over
  # a long wire slows the whole tree (an OR output took a 900 um detour round
  # a macro in an earlier tree, sample root 2.0 ns), so the output NAND and
  # the tree's first buffer move back beside the gate that drives it.
  set far_limit [dbu 60.0]
  set rejoined 0
  foreach mux_name {u_clocks.u_core_mux.u_join.u_cell u_clocks.u_smp_mux.u_join.u_cell} {
    set mux [$block findInst $mux_name]
    set driver ""
    foreach iterm [[[$mux findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} continue
    lassign [$driver getLocation] driver_x driver_y
    lassign [$mux getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_limit} continue
    $mux setLocation $driver_x $driver_y
    foreach iterm [[tree_root_net $mux_name] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
        $load setLocation $driver_x $driver_y
      }
    }
    incr rejoined
  }
  puts "eco: $rejoined mux output NANDs moved back beside their gates"
} elseif {$clock_moves eq "0"} {
  puts "eco: clock nets left as routed"
}

# The changed nets have no extracted parasitics until the next extraction,
# so the margins cover what sign-off found on them after the first round.
set setup_margin 0.10
set hold_margin  0.08

repair_design

# With extracted parasitics the resizer can size but not buffer, so a driver
# still over its capacitance limit (a macro output or a scan flop) gets a
# buffer of its own beside its pin, which takes all its loads.
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set capacitance_report [sta::redirect_string_end]
set overloaded [dict create]
foreach line [split $capacitance_report "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    dict set overloaded $pin_name 1
  }
}

# Two kinds of driver are read from their own net reports. A macro output's
# net is rerouted when its loads change, and its capacitance then grows past
# what this session sees (64.16 fF against the 64 fF limit at sign-off), so
# macro outputs are held to 85% of their limit. A scan-out gate drives a net
# that this mode's case analysis holds constant, so neither the repair nor
# the check above sees its load, which shift and capture time (302 fF
# against the 300 fF of sg13g2_and2_1 at sign-off, run 13); it is held to 85%
# of that cell's limit.
set own_limits {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set limit 0.064
  } elseif {[string match u_scan_out_gate_* [$inst getName]]} {
    set limit 0.3
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend own_limits [list $iterm [expr {0.85 * $limit}]]
    }
  }
}
foreach entry $own_limits {
  lassign $entry iterm limit
  set net [$iterm getNet]
  foreach corner $corner_names {
    sta::redirect_string_begin
    report_net -corner $corner -digits 4 [$net getName]
    set net_report [sta::redirect_string_end]
    # One figure, or a range when rise and fall differ
    if {![regexp {Total capacitance:\s+([0-9.]+)(?:-([0-9.]+))?} $net_report -> low high]} {
      error "eco: no capacitance in the report of [$net getName]"
    }
    set total [expr {$high ne "" ? $high : $low}]
    if {$total > $limit} {
      dict set overloaded "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
    }
  }
}

set load_buffers 0
foreach pin_name [dict keys $overloaded] {
  set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
  set box [$iterm getBBox]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [[$iterm getNet] getName] \
    -location [list [microns [$box xMin]] [microns [$box yMin]]] \
    -buffer_name loadbuf_$load_buffers -net_name loadnet_$load_buffers
  incr load_buffers
}
puts "eco: $load_buffers drivers over their capacitance limit get a buffer"

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Endpoints that the hold repair leaves under its margin (RSZ-0064) get a
# cell of their own ahead of the endpoint pin: a delay cell where setup has
# room for it at the slow corner, a small buffer where it has less.
set hold_cells 0
sta::redirect_string_begin
report_checks -path_delay min -group_path_count 100 -endpoint_path_count 1 -format end -digits 3 \
  -slack_max [expr {$hold_margin - 0.01}]
set hold_report [sta::redirect_string_end]
foreach line [split $hold_report "\n"] {
  if {![regexp {^(\S+/\S+)\s+(?:\(\S+\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins $pin_name]
  set setup_slack [get_property $pin slack_max]
  if {$setup_slack > 1.0} {
    set cell sg13g2_dlygate4sd1_1
  } elseif {$setup_slack > 0.3} {
    set cell sg13g2_buf_1
  } else {
    puts "eco: hold at $pin_name left, setup slack $setup_slack"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set box [$iterm getBBox]
  insert_buffer -buffer_cell $cell -net [[$iterm getNet] getName] -load_pins [list $pin_name] \
    -location [list [microns [$box xMin]] [microns [$box yMin]]] \
    -buffer_name holdcell_$hold_cells -net_name holdnet_$hold_cells
  incr hold_cells
}
puts "eco: $hold_cells hold endpoints get a cell of their own"

# Cells that the repair left alone stay where they are, so that only new and
# resized cells move during legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# -----------------------------------------------------------------------------
# Wires of touched nets
# -----------------------------------------------------------------------------

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"

global_route -end_incremental

# -----------------------------------------------------------------------------
# Detailed route, antennas and fill
# -----------------------------------------------------------------------------

set route_options [list \
  -output_drc $build_dir/reports/${stage_out}_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1]
detailed_route {*}$route_options
save_stage ${stage_out}_routed

set passes 0
set violations [check_antennas]
while {$violations > 0 && $passes < 3} {
  repair_antennas $route_diode -iterations 1
  detailed_route {*}$route_options
  set violations [check_antennas]
  incr passes
}
check_antennas -report_file $build_dir/reports/${stage_out}_antennas.txt
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}

filler_placement $route_fill_cells
global_connect
check_placement
save_stage $stage_out

write_slack_table $build_dir/reports/${stage_out}_$mode.txt $rows
