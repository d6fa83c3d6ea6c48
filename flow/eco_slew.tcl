# =============================================================================
# eco_slew.tcl : buffers for slow data edges on the routed database
# =============================================================================

source flow/common.tcl

set stage_in  [setting FLOW_STAGE_IN eco3]
set stage_out [setting FLOW_STAGE_OUT slew]

load_stage $stage_in
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints fast
set block [ord::get_db_block]

# Parasitics come from flow/extract.tcl, run on the same stage beforehand.
foreach corner $corner_names {
  read_spef -corner $corner $build_dir/${stage_in}_rc_$corner.spef
}

# -----------------------------------------------------------------------------
# Drivers over the slew limit
# -----------------------------------------------------------------------------

# The repair rounds size drivers on extracted parasitics but cannot buffer,
# so a cell with no larger size that drives a long wire keeps a slow edge
# (sg13g2_o21ai_1 into a CORDIC register 350 um away, 3.04 ns against 2.507 ns
# at the slow corner in run 41). Its net gets a buffer beside the driver,
# which takes all the loads.
set slow_drivers [dict create]
foreach corner $corner_names {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner
  set slew_report [sta::redirect_string_end]
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} continue
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        dict set slow_drivers "[[$net_iterm getInst] getName]/[[$net_iterm getMTerm] getName]" $net_iterm
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Buffers and incremental routing
# -----------------------------------------------------------------------------

proc cell_state {inst} {
  return "[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]"
}

remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_min_layer-$max_route_layer
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set added 0
dict for {pin_name iterm} $slow_drivers {
  set net [$iterm getNet]
  set box [$iterm getBBox]
  puts "eco_slew: $pin_name drives [$net getName] with a slow edge"
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
    -location [list [microns [$box xMin]] [microns [$box yMin]]] \
    -buffer_name slewbuf_$added -net_name slewnet_$added
  incr added
}
puts "eco_slew: $added drivers over the slew limit get a buffer"

# Only the new buffers move during legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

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
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_slew: [dict size $touched] nets rerouted"
global_route -end_incremental

set route_options [list \
  -output_drc $build_dir/reports/${stage_out}_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1]
detailed_route {*}$route_options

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
  error "eco_slew: nets are left unrouted"
}

filler_placement $route_fill_cells
global_connect
check_placement
save_stage $stage_out
