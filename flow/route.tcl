# =============================================================================
# route.tcl : global route, repair, antennas, detailed route and fill
# =============================================================================

source flow/common.tcl
source flow/slack.tcl

load_stage cts
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints fast

# -----------------------------------------------------------------------------
# Diodes at the macros
# -----------------------------------------------------------------------------

# The SRAM abstracts carry no antenna values, so a net across a macro's edge
# can break the rule in the GDS while the router's check passes. Every macro
# input and every gate input that a macro drives gets a diode beside it
# before global routing. Constant nets are left out, and so are the clock
# nets, where a diode would count against the fanout limit of 8.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $route_diode]
set diodes 0
proc add_diode {iterm} {
  set block [ord::get_db_block]
  set box [$iterm getBBox]
  set inst [odb::dbInst_create $block $::diode_master "macro_diode_$::diodes"]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$iterm getNet]
  incr ::diodes
}
proc is_constant {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [is_constant $net]} continue
    if {[$iterm isInputSignal]} {
      add_diode $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          add_diode $load
        }
      }
    }
  }
}
global_connect
detailed_placement
puts "route: $diodes diodes at macro pins and at the gates that macros drive"

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_min_layer-$max_route_layer
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

set congestion_report $build_dir/reports/route_congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing

# The tree is judged on the global route, ahead of routing and repair
source flow/scan.tcl
source flow/clock_tree.tcl
tree_skew_write global_route $build_dir/reports/tree_skew_global_route.txt

set rows [slack_rows before fast]

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------

proc legalize_and_reroute {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::congestion_report
  estimate_parasitics -global_routing
}

set setup_margin 0.03
set hold_margin  0.05

# Extraction reads long nets up to 15% heavier than the global route, so
# the capacitance limits keep that margin here.
repair_design -cap_margin 15 -slew_margin 10
legalize_and_reroute

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
legalize_and_reroute

lappend rows {*}[slack_rows after fast]
write_slack_table $build_dir/reports/route_global.txt $rows

# -----------------------------------------------------------------------------
# Antennas on the global route
# -----------------------------------------------------------------------------

repair_antennas $route_diode -iterations 5 -ratio_margin 10

# The copies are made inside the incremental window, because a net created
# outside it is unknown to the global router (a crash in run 27).
global_route -start_incremental
puts "route: [tree_fanout_split] driver copies share clock nets over the fanout limit"
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing
check_antennas -report_file $build_dir/reports/route_global_antennas.txt
save_stage global_route

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

set route_options [list \
  -output_drc $build_dir/reports/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1]

detailed_route {*}$route_options

# A diode added after detailed routing needs another routing pass.
set passes 0
while {[check_antennas] && $passes < 3} {
  repair_antennas $route_diode -iterations 1
  detailed_route {*}$route_options
  incr passes
}
check_antennas -report_file $build_dir/reports/route_antennas.txt
if {![design_is_routed]} {
  error "route: nets are left unrouted"
}

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Decap cells are left out, because the kit's decap cells break Metal1
# spacing (M1.b).
filler_placement $route_fill_cells
global_connect
check_placement

report_design_area
report_wire_length -summary -detailed_route
save_stage route
