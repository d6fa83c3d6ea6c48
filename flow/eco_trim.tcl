# =============================================================================
# eco_trim.tcl : sample clock duty and fast-mode setup, routed
# =============================================================================

source flow/common.tcl
source flow/slack.tcl

set stage_in  [setting FLOW_STAGE_IN slew]
set stage_out [setting FLOW_STAGE_OUT trim]

load_stage $stage_in
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints fast
set block [ord::get_db_block]

# Parasitics come from flow/extract.tcl, run on the same stage beforehand.
foreach corner $corner_names {
  read_spef -corner $corner $build_dir/${stage_in}_rc_$corner.spef
}
set rows [slack_rows before fast]

proc cell_state {inst} {
  return "[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]"
}

remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

# The router follows every cell change from here on.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_min_layer-$max_route_layer
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# -----------------------------------------------------------------------------
# Sample clock cells
# -----------------------------------------------------------------------------

# The sample tree's root buffer (sg13g2_buf_16 from the tree builder) loads
# the glitch-free mux's output NAND so heavily that the NAND's slow fall
# makes the root fall late, and the root's low phase was the shortest sample
# pulse (4.980 ns in run 41). An sg13g2_buf_8 root evens it out, but it also
# shortens the high phase at adc_clk, which two cells on that branch give
# back: the forwarded clock's buffer at 16x drive, and the port's output
# buffer at 2x, which rises about as fast as it falls at the port's load
# where the 4x cell rose 28 ps later (slow corner). The choice comes from
# make duty-cycle with trial swaps on run 43's slew-stage database.
set sample_join u_clocks.u_smp_mux.u_join.u_cell
set sample_root {}
foreach iterm [[[[$block findInst $sample_join] findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
    lappend sample_root [[$iterm getInst] getName]
  }
}
if {[llength $sample_root] != 1} {
  error "eco_trim: [llength $sample_root] tree buffers on the sample mux output, one expected"
}
set adc_output {}
foreach iterm [[[$block findBTerm adc_clk] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    lappend adc_output [[$iterm getInst] getName]
  }
}
if {[llength $adc_output] != 1} {
  error "eco_trim: [llength $adc_output] drivers of adc_clk, one expected"
}

#   instance                            cell
set duty_swaps [list \
  $sample_root                          sg13g2_buf_8 \
  u_clocks.u_adc_clock_buffer.u_cell    sg13g2_buf_16 \
  $adc_output                           sg13g2_buf_2 \
]
foreach {inst_name cell} $duty_swaps {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || ![$inst swapMaster [[ord::get_db] findMaster $cell]]} {
    error "eco_trim: $inst_name cannot take $cell"
  }
  puts "eco_trim: $inst_name is now $cell"
}

# -----------------------------------------------------------------------------
# Fast-mode setup margin
# -----------------------------------------------------------------------------

# The repair rounds stop at a margin of 0.1 ns on their own view, and the
# FFT's twiddle products then end about 0.3 ns above the limit at sign-off.
# Logic cells on the paths under the margin are sized up here, with the
# registers held at their size, because a faster clock-to-output would take
# hold slack from the scan paths that fast mode does not time.
set setup_margin 0.5
set held 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    set_dont_touch [get_cells [$inst getName]]
    incr held
  }
}
puts "eco_trim: $held registers keep their size"
repair_timing -setup -setup_margin $setup_margin -sequence sizeup,swap -skip_pin_swap -verbose

set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] ne [cell_state $inst]} {
    incr resized
  }
}
puts "eco_trim: $resized cells changed"
lappend rows {*}[slack_rows after fast]

# -----------------------------------------------------------------------------
# Legalization and incremental routing
# -----------------------------------------------------------------------------

# Only the changed cells move.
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
puts "eco_trim: [dict size $touched] nets rerouted"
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
  error "eco_trim: nets are left unrouted"
}

filler_placement $route_fill_cells
global_connect
check_placement
save_stage $stage_out

write_slack_table $build_dir/reports/${stage_out}_fast.txt $rows
