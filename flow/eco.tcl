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

# The extraction rules are nominal only, so each corner reads a copy with
# its capacitance scaled as sign-off scales it.
set wire_factor(slow) 1.12
set wire_factor(fast) 0.88

proc read_extracted {name} {
  set spef $::build_dir/$name.spef
  extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
  write_spef $spef
  # Nets that the repair changes fall back to placement estimates, which
  # the resizer also needs for its buffering moves.
  estimate_parasitics -placement
  foreach corner $::corner_names {
    set corner_spef $::build_dir/${name}_$corner.spef
    exec [setting PYTHON_EXE python3] scripts/spef_corner.py $spef $corner_spef $::wire_factor($corner)
    read_spef -corner $corner $corner_spef
  }
}

read_extracted ${stage_out}_${mode}_before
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
# Repair on extracted parasitics
# -----------------------------------------------------------------------------

set_routing_layers -signal $min_route_layer-$max_route_layer -clock Metal2-$max_route_layer
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# -----------------------------------------------------------------------------
# Clock buffers over the fanout limit
# -----------------------------------------------------------------------------

# The tree builder leaves some gated subtrees with a first buffer that drives
# 16 sinks, over the kit's fanout limit of 8. Their sinks are split by
# location into groups of at most 8, each behind a copy of the driver, so
# every sink of such a net gains the same one level.
set max_fanout 8
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {$driver eq "" || [llength $loads] <= $max_fanout} continue
  if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  set groups [expr {int(ceil([llength $loads] / double($max_fanout)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    insert_buffer -buffer_cell [[$driver getMaster] getName] -net [$net getName] \
      -load_pins [lmap load $group {lindex $load 2}] -location [list [microns $x] [microns $y]] \
      -buffer_name clkbuf_split_$split_count -net_name clknet_split_$split_count
    lassign [split [lindex $group 0 2] /] load_inst load_pin
    [[[$block findInst $load_inst] findITerm $load_pin] getNet] setSigType CLOCK
    incr split_count
  }
}
puts "eco: $split_count buffers split clock nets over the fanout limit"

set setup_margin 0.02
set hold_margin  0.03

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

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

set passes 0
while {[check_antennas] && $passes < 3} {
  repair_antennas $route_diode -iterations 1
  detailed_route {*}$route_options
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

read_extracted ${stage_out}_${mode}_after
lappend rows {*}[slack_rows after $mode]
write_slack_table $build_dir/reports/${stage_out}_$mode.txt $rows
