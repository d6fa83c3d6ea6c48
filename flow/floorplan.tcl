# =============================================================================
# floorplan.tcl : outline, keep-out, macros, pins, scan flops and grid
# =============================================================================

source flow/common.tcl
source flow/scan.tcl

read_kit_views
read_kit_timing
read_verilog $build_dir/synth.v
link_design $design

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

# Replaced now, because scan_replace fails once the grid exists, and the
# outline must be sized from the scan flops' area.
set kept [replace_scan_flops]
puts "floorplan: [llength $kept] flops stay out of scan"

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Utilization counts cells and macros over the core less the keep-out, so
# the keep-out's share of the core is added to the core that it asks for.
# The core sits a row inside the die, so that no rail via meets a pin.
if {$fixed_die_area ne ""} {
  lassign $fixed_die_area die_lx die_ly die_ux die_uy
} else {
  set keepout_in_core [expr {($keepout_size - $core_margin_x) * ($keepout_size - $core_margin_y)}]
  set core_area [expr {($cell_area + $macro_area) / $utilization + $keepout_in_core}]
  set core_height [expr {sqrt($core_area / $aspect_ratio)}]
  set die_lx 0.0
  set die_ly 0.0
  set die_ux [expr {ceil($core_height * $aspect_ratio / $site_width) * $site_width + 2 * $core_margin_x}]
  set die_uy [expr {ceil($core_height / $row_height) * $row_height + 2 * $core_margin_y}]
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, outline %.2f x %.2f um" \
  $cell_area $macro_area $die_ux $die_uy]

initialize_floorplan -site $site \
  -die_area [list $die_lx $die_ly $die_ux $die_uy] \
  -core_area [list [expr {$die_lx + $core_margin_x}] [expr {$die_ly + $core_margin_y}] \
    [expr {$die_ux - $core_margin_x}] [expr {$die_uy - $core_margin_y}]]

# Tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

# -----------------------------------------------------------------------------
# Keep-out for the sample-clock PLL
# -----------------------------------------------------------------------------

set keepout [list $die_lx $die_ly [expr {$die_lx + $keepout_size}] [expr {$die_ly + $keepout_size}]]
create_blockage -region $keepout
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  odb::dbObstruction_create $block $layer {*}[lmap value $keepout {dbu $value}]
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

proc macro_instance {leaf} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *$leaf.u_macro [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan: no macro instance for $leaf"
}

proc snap {value pitch direction} {
  return [expr {$direction eq "up" ? ceil($value / $pitch - 1e-9) * $pitch : floor($value / $pitch + 1e-9) * $pitch}]
}

# Placed boxes by plan name: lx ly ux uy
set placed_box(keepout) $keepout

foreach {leaf orientation rule} $macro_plan {
  set inst [macro_instance $leaf]
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  lassign $rule edge anchor
  switch -- $anchor {
    above_keepout {
      set x $core_lx
      set y [snap [expr {[lindex $keepout 3] + [lindex $rule 2]}] $row_height up]
    }
    above {
      lassign $placed_box([lindex $rule 2]) lx ly ux uy
      set x [expr {$edge eq "east" ? [snap [expr {$core_ux - $width}] $site_width down] : $core_lx}]
      set y [snap [expr {$uy + [lindex $rule 3]}] $row_height up]
    }
    from_west {
      set x [expr {$core_lx + [lindex $rule 2]}]
      set y [snap [expr {$core_uy - $height}] $row_height down]
    }
    east_of {
      lassign $placed_box([lindex $rule 2]) lx ly ux uy
      set x [snap [expr {$ux + [lindex $rule 3]}] $site_width up]
      set y [expr {$edge eq "north" ? [snap [expr {$core_uy - $height}] $row_height down] : $core_ly}]
    }
    east_of_keepout {
      set x [snap [expr {[lindex $keepout 2] + [lindex $rule 2]}] $site_width up]
      set y $core_ly
    }
    from_east {
      set x [snap [expr {$core_ux - $width - [lindex $rule 2]}] $site_width down]
      set y [expr {$edge eq "north" ? [snap [expr {$core_uy - $height}] $row_height down] : $core_ly}]
    }
    west_of {
      lassign $placed_box([lindex $rule 2]) lx ly ux uy
      set x [snap [expr {$lx - [lindex $rule 3] - $width}] $site_width down]
      set y [expr {$edge eq "north" ? [snap [expr {$core_uy - $height}] $row_height down] : $core_ly}]
    }
    default {
      error "floorplan: unknown placement rule $rule"
    }
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set placed_box($leaf) [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  puts [format "floorplan: %-16s %-2s at %8.2f %8.2f" $leaf $orientation $x $y]
}

# -----------------------------------------------------------------------------
# Rows and narrow strips
# -----------------------------------------------------------------------------

cut_rows -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# Gaps under 60 um between two obstacles, or between one and the core edge,
# are closed to cells, because logic there can be reached only across a macro.
# Each macro's sides get their well keep-out too.
set obstacles [lmap name [array names placed_box] {set placed_box($name)}]
set edges [list \
  [list -1e9 $core_ly $core_lx $core_uy] [list $core_ux $core_ly 1e9 $core_uy] \
  [list $core_lx -1e9 $core_ux $core_ly] [list $core_lx $core_uy $core_ux 1e9]]
set strips {}
foreach a $obstacles {
  lassign $a alx aly aux auy
  foreach b [concat $obstacles $edges] {
    if {$a eq $b} continue
    lassign $b blx bly bux buy
    set low [expr {max($aly, $bly)}]
    set high [expr {min($auy, $buy)}]
    set gap [expr {$blx - $aux}]
    if {$high > $low && $gap > 0.01 && $gap < $narrow_strip} {
      lappend strips [list $aux [expr {max($low, $core_ly)}] $blx [expr {min($high, $core_uy)}]]
    }
    set gap [expr {$alx - $bux}]
    if {$high > $low && $gap > 0.01 && $gap < $narrow_strip} {
      lappend strips [list $bux [expr {max($low, $core_ly)}] $alx [expr {min($high, $core_uy)}]]
    }
    set left [expr {max($alx, $blx)}]
    set right [expr {min($aux, $bux)}]
    set gap [expr {$bly - $auy}]
    if {$right > $left && $gap > 0.01 && $gap < $narrow_strip} {
      lappend strips [list [expr {max($left, $core_lx)}] $auy [expr {min($right, $core_ux)}] $bly]
    }
    set gap [expr {$aly - $buy}]
    if {$right > $left && $gap > 0.01 && $gap < $narrow_strip} {
      lappend strips [list [expr {max($left, $core_lx)}] $buy [expr {min($right, $core_ux)}] $aly]
    }
  }
}
foreach name [array names placed_box] {
  if {$name eq "keepout"} continue
  lassign $placed_box($name) lx ly ux uy
  lappend strips [list [expr {$lx - $macro_side_keepout}] [expr {$ly - $macro_row_halo}] $lx [expr {$uy + $macro_row_halo}]]
  lappend strips [list $ux [expr {$ly - $macro_row_halo}] [expr {$ux + $macro_side_keepout}] [expr {$uy + $macro_row_halo}]]
}
set strips [lsort -unique [lmap strip $strips {format "%.3f %.3f %.3f %.3f" {*}$strip}]]
foreach strip $strips {
  create_blockage -region $strip
  puts [format "floorplan: strip blockage %.2f %.2f %.2f %.2f" {*}$strip]
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Pins spread evenly over one span of an edge, in the given order
proc place_edge_pins {pins edge from to} {
  global die_lx die_ly die_ux die_uy site_width
  set count [llength $pins]
  set step [expr {($to - $from) / ($count + 1)}]
  set index 1
  foreach pin $pins {
    set along [expr {$from + $index * $step}]
    switch -- $edge {
      west  { set layer $::pin_layer_horizontal; set location [list $die_lx [snap $along 0.42 down]] }
      east  { set layer $::pin_layer_horizontal; set location [list $die_ux [snap $along 0.42 down]] }
      south { set layer $::pin_layer_vertical;   set location [list [snap $along $site_width down] $die_ly] }
      north { set layer $::pin_layer_vertical;   set location [list [snap $along $site_width down] $die_uy] }
    }
    if {$layer eq $::pin_layer_horizontal} {
      set size [list $::pin_length $::pin_width]
    } else {
      set size [list $::pin_width $::pin_length]
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# West: ADC bus and forwarded clock across the ingress channel
set adc_pins [concat [bus adc_beat_i 12] [bus adc_beat_q 12] [bus adc_ref_i 10] [bus adc_ref_q 10] \
  adc_chirp_start adc_chirp_down adc_clk]
place_edge_pins $adc_pins west [lindex $placed_box(u_fifo_narrow) 3] [lindex $placed_box(u_fifo_wide) 1]

# South: sample clocks just east of the keep-out
place_edge_pins {clk_smp_f clk_smp_s} south [lindex $keepout 2] [expr {[lindex $keepout 2] + 30.0}]

# North: core clock, resets and scan between the two north macros
set north_pins [concat clk_core rst_core_n rst_smp_n rst_fab_n scan_clk scan_mode scan_en \
  [bus scan_in 24] [bus scan_out 24]]
place_edge_pins $north_pins north [lindex $placed_box(u_delay128) 2] [lindex $placed_box(u_delay64) 0]

# North: fabric clock at the east end
place_edge_pins clk_fab north [expr {$core_ux - 40.0}] $core_ux

# East: point stream in the lower half above the spectrum banks, AHB in the
# upper half
set middle [expr {($core_ly + $core_uy) / 2.0}]
set stream_pins [concat [bus pt_data 64] pt_valid pt_ready]
place_edge_pins $stream_pins east [lindex $placed_box(u_spectrum_pong) 3] $middle
set ahb_pins [concat ahb_hsel [bus ahb_haddr 12] [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] \
  [bus ahb_hburst 3] [bus ahb_hprot 4] [bus ahb_hwdata 32] ahb_hready ahb_hreadyout ahb_hresp \
  [bus ahb_hrdata 32]]
place_edge_pins $ahb_pins east $middle $core_uy

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a place: $unplaced"
}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

save_stage floorplan_macros
source flow/pdn.tcl

save_stage floorplan
