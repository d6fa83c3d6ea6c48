# =============================================================================
# settings.tcl : margilan_rve flow settings by stage
# =============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# -----------------------------------------------------------------------------
# Design and run
# -----------------------------------------------------------------------------

set design          margilan_rve
set build_dir       [setting FLOW_BUILD_DIR build/margilan_rve]
set threads         [setting FLOW_THREADS 4]

# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------

set platform_dir    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef        $platform_dir/lef/sg13g2_tech.lef
set cell_lef        $platform_dir/lef/sg13g2_stdcell.lef
set macro_masters   {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}

set corner_names    {slow fast}
set corner_suffix(slow)   slow_1p08V_125C
set corner_suffix(fast)   fast_1p32V_m40C
set macro_suffix(slow)    slow_1p08V_125C
set macro_suffix(fast)    fast_1p32V_m55C

proc corner_libs {corner} {
  set libs [list $::platform_dir/lib/sg13g2_stdcell_$::corner_suffix($corner).lib]
  foreach master $::macro_masters {
    lappend libs $::sram_dir/lib/${master}_$::macro_suffix($corner).lib
  }
  return $libs
}

proc macro_lefs {} {
  set lefs {}
  foreach master $::macro_masters {
    lappend lefs $::sram_dir/lef/$master.lef
  }
  return $lefs
}

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

set synth_period_ps 7143
set synth_driver    sg13g2_buf_4
set synth_load_ff   6.0
set dont_use_cells  {
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_sdfbbp_1
  sg13g2_sdfrbp_1
  sg13g2_sdfrbp_2
  sg13g2_sdfrbpq_1
  sg13g2_sdfrbpq_2
}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Utilization counts cells and macros over the core less the keep-out.
set utilization     0.53
set aspect_ratio    1.3
# The outline is the one declared at RTL freeze (53% on the frozen netlist),
# so that the grid, the supply feed points and the pins stay where the
# integration notes put them when the netlist changes by a few cells; the
# floorplan check holds utilization to 53% +/- 1 on it. FLOW_DIE_AREA
# (lx ly ux uy in um) names another outline, and "auto" sizes it from the
# netlist at 53%.
set fixed_die_area  [setting FLOW_DIE_AREA {0 0 2211.84 1704.78}]
if {$fixed_die_area eq "auto"} {
  set fixed_die_area ""
}
set site            CoreSite
set row_height      3.78
set site_width      0.48
set keepout_size    300.0
set core_margin_x   4.32
set core_margin_y   3.78
set narrow_strip    60.0

# The SRAMs' wells come close to their side edges, and the deck wants 3.2 um
# of p-well between buried n-layers of different nets (NBL.c), so a hard
# placement blockage keeps cells 4 um from a macro's sides. The rows stay,
# so that the rails still pass. Signal pins are 0.2 um wide and 0.8 um long,
# above the 0.144 um2 minimum area of Metal2 and Metal3.
set macro_row_halo     1.0
set macro_side_keepout 4.0
set pin_width       0.2
set pin_length      0.8

# Macro placement from the outline's edges (instance, orientation, rule)
set macro_plan {
  u_fifo_narrow   MX  {west  above_keepout 20}
  u_fifo_wide     R0  {west  above u_fifo_narrow 120}
  u_delay128      R0  {north from_west 0}
  u_delay64       R0  {north east_of u_delay128 80}
  u_delay32       MX  {south east_of_keepout 260}
  u_spectrum_pong MX  {south from_east 0}
  u_spectrum_ping MX  {south west_of u_spectrum_pong 10}
}

set pin_layer_vertical    Metal2
set pin_layer_horizontal  Metal3

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set rail_width      0.44
set strap_tm1_width 2.2
set strap_tm1_pitch 75.6
set strap_tm1_offset 13.6
set strap_m5_width  2.0
set strap_m5_pitch  20.0
set strap_m5_offset 10.0

# -----------------------------------------------------------------------------
# Placement, scan and repair
# -----------------------------------------------------------------------------

set place_density   [setting FLOW_PLACE_DENSITY 0.62]
set scan_chains     24
set scan_max_length 600
set min_route_layer      Metal1
set max_route_layer      Metal5
# Clock wires keep off Metal2, whose resistance is four times that of
# Metal4, so their north-south runs take Metal4 (core skew 0.488 against
# 0.518 ns, latest sink 45 ps earlier, at global route on run 24's tree).
set clock_min_layer      Metal3
set clock_estimate_layer Metal3

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Metal1 is left mostly to pin access, and Metal2 is derated because
# crowding it slows detailed routing. The horizontal layers Metal3 and
# Metal5 keep more tracks, because the channel between the spectrum macros
# overflowed at 0.5 and 0.15.
set route_layer_adjustment {
  Metal1 0.90
  Metal2 0.65
  Metal3 0.35
  Metal4 0.15
  Metal5 0.05
}
set route_diode     sg13g2_antennanp
set route_fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# The extraction rules are nominal only. Sign-off takes each corner's wire
# capacitance as the nominal one scaled by these factors, and so does the
# flow after routing.
set wire_factor(slow) 1.12
set wire_factor(fast) 0.88
