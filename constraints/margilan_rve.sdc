# =============================================================================
# margilan_rve.sdc : constraints shared by the three mode files
# =============================================================================

if {![info exists rve_mode] || $rve_mode ni {fast slow shift capture}} {
  error "margilan_rve.sdc: read it through a mode file, margilan_rve_MODE.sdc"
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set period(clk_core)          7.143
set period(clk_core_div2_src) 14.286
set period(clk_core_div2)     14.286
set period(clk_smp_f)         10.0
set period(clk_smp_s)         20.0
set period(clk_fab)           12.5
set period(scan_clk)          40.0

create_clock -name scan_clk -period $period(scan_clk) [get_ports scan_clk]
foreach clock {clk_core clk_smp_f clk_smp_s clk_fab} {
  create_clock -name $clock -period $period($clock) [get_ports $clock]
}

# The divided clock is defined on the divider's inverted output, which drives
# the core mux's slow gate and the slow-side synchronizers with no buffer.
set divider_output [get_pins u_clocks.u_divider.u_cell/Q_N]
if {$rve_mode ni {shift capture}} {
  create_generated_clock -name clk_core_div2_src -divide_by 2 \
    -source [get_ports clk_core] $divider_output
}

# Scan mode holds the divider in reset, so its inverted output rests high.
# It clocks only the divider itself and the core mux's slow side, which are
# outside scan.
if {$rve_mode in {shift capture}} {
  set_case_analysis 1 $divider_output
}

# In slow mode the core mux output carries its own combinational clock, so
# the divided clock's latency is traced along the clock path only.
if {$rve_mode eq "slow"} {
  create_generated_clock -name clk_core_div2 -combinational \
    -source $divider_output \
    -master_clock clk_core_div2_src \
    [get_pins u_clocks.u_core_mux.u_join.u_cell/Y]
}

# -----------------------------------------------------------------------------
# Mode selection
# -----------------------------------------------------------------------------

# Scan mode puts scan_clk on all three tree roots. Capture holds scan_en low,
# so one scan_clk pulse times every functional path between the three trees.
# Shift leaves scan_en to the tester, so that its setup and hold are timed at
# every scan flop's enable and every clock gate's test enable. Functional
# modes hold it low.
set_case_analysis [expr {$rve_mode in {shift capture}}] [get_ports scan_mode]
if {$rve_mode ne "shift"} {
  set_case_analysis 0 [get_ports scan_en]
}

# The rate is held in flops, so each mode stops the clock arc of the gate on
# the unselected input of each glitch-free mux: input b (slow clock) in fast,
# shift and capture, input a in slow. The enables carry no case analysis, so
# the clock-gating setup and hold of the selected input's gate are timed.
set stopped_gate [expr {$rve_mode eq "slow" ? "u_gate_a" : "u_gate_b"}]
foreach mux {u_core_mux u_smp_mux} {
  set_disable_timing -from A -to Y [get_cells u_clocks.$mux.$stopped_gate.u_cell]
}

# -----------------------------------------------------------------------------
# Clock tree state, uncertainty and derates
# -----------------------------------------------------------------------------

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set hold_uncertainty 0.05
# Uncertainty is rounded up to the next 0.1 ps.
proc setup_uncertainty {period} {
  return [expr {ceil(0.03 * $period * 1e4) / 1e4}]
}
foreach name [array names period] {
  set clock [get_clocks -quiet $name]
  if {[llength $clock]} {
    set_clock_uncertainty -setup [setup_uncertainty $period($name)] $clock
    set_clock_uncertainty -hold  $hold_uncertainty $clock
  }
}

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# -----------------------------------------------------------------------------
# Port drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# -----------------------------------------------------------------------------
# Forwarded ADC clock
# -----------------------------------------------------------------------------

set sample_master [dict get {fast clk_smp_f slow clk_smp_s shift scan_clk capture scan_clk} $rve_mode]

# The ADC runs on the muxed sample clock that leaves on adc_clk, so its data
# is timed against that clock at the pin.
create_generated_clock -name adc_clk -divide_by 1 \
  -source [get_pins u_clocks.u_smp_mux.u_join.u_cell/Y] \
  -master_clock $sample_master \
  [get_ports adc_clk]
set_clock_uncertainty -setup [setup_uncertainty $period($sample_master)] [get_clocks adc_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks adc_clk]

source /opt/signoff/sdc.tcl

set adc_inputs [get_ports {adc_beat_i* adc_beat_q* adc_ref_i* adc_ref_q* adc_chirp_start adc_chirp_down}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set stream_outputs [get_ports {pt_data* pt_valid}]
set stream_inputs [get_ports pt_ready]
set reset_inputs [get_ports {rst_core_n rst_smp_n rst_fab_n}]

if {$rve_mode ni {shift capture}} {

  # ---------------------------------------------------------------------------
  # West: ADC bus
  # ---------------------------------------------------------------------------

  set_input_delay -clock adc_clk -max 4.5 $adc_inputs
  set_input_delay -clock adc_clk -min 1.0 $adc_inputs

  # ---------------------------------------------------------------------------
  # East: AHB-Lite slave and point stream on clk_fab
  # ---------------------------------------------------------------------------

  set fabric [at_mean_arrival clk_fab]
  set_input_delay  {*}$fabric -max 5.6 $ahb_inputs
  set_input_delay  {*}$fabric -min 0.0 $ahb_inputs
  set_output_delay {*}$fabric -max 5.6 $ahb_outputs
  set_output_delay {*}$fabric -min 0.0 $ahb_outputs
  set_output_delay {*}$fabric -max 6.2 $stream_outputs
  set_output_delay {*}$fabric -min 0.0 $stream_outputs
  set_input_delay  {*}$fabric -max 5.0 $stream_inputs
  set_input_delay  {*}$fabric -min 0.0 $stream_inputs

} else {

  # ---------------------------------------------------------------------------
  # Scan shift and capture: every data port on scan_clk
  # ---------------------------------------------------------------------------

  set tester [at_mean_arrival scan_clk]
  set shift_inputs [get_ports {scan_in*}]
  if {$rve_mode eq "shift"} {
    set shift_inputs [concat $shift_inputs [get_ports scan_en]]
  }
  foreach group [list $adc_inputs $ahb_inputs $stream_inputs $reset_inputs] {
    set shift_inputs [concat $shift_inputs $group]
  }
  set shift_outputs [concat [get_ports scan_out*] $ahb_outputs $stream_outputs]
  set_input_delay  {*}$tester -max 12.0 $shift_inputs
  set_input_delay  {*}$tester -min 0.0  $shift_inputs
  set_output_delay {*}$tester -max 12.0 $shift_outputs
  set_output_delay {*}$tester -min 0.0  $shift_outputs
}

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

# Every crossing is bounded to just under the core period with clock latency
# ignored, and its hold check is dropped because the two clocks have no phase
# relation. The first stage of every rve_sync, rve_pulse_sync, rve_handshake
# and rve_reset_sync is named sync_stage1.
set crossing_bound 7.0
set first_stages [get_pins -hierarchical *sync_stage1*/D]
set raw_clocks [get_clocks {clk_core clk_smp_f clk_smp_s}]

if {$rve_mode ni {shift capture}} {
  set core_clocks [get_clocks {clk_core clk_core_div2*}]
  set sample_clocks [get_clocks {clk_smp_f clk_smp_s}]

  # Sample to core and fabric: FIFO write pointer in Gray code, flush
  # handshake, overflow count in Gray code and the flush request that holds
  # its fabric copy, the sample mux enables that each input passes to the
  # other, and their state read back by the fabric
  set_max_delay $crossing_bound -ignore_clock_latency -from $sample_clocks -to $first_stages
  set_false_path -hold -from $sample_clocks -to $first_stages

  # Core to sample and fabric: FIFO read pointer in Gray code, flush
  # handshake, configuration acknowledge, point FIFO write pointer, status
  # snapshot acknowledge, the core mux enables between its two inputs, and
  # their state read back by the fabric
  set_max_delay $crossing_bound -ignore_clock_latency -from $core_clocks -to $first_stages
  set_false_path -hold -from $core_clocks -to $first_stages

  # Fabric to core and sample: configuration request, rate request into both
  # clock muxes, point FIFO read pointer and status snapshot request
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fab] -to $first_stages
  set_false_path -hold -from [get_clocks clk_fab] -to $first_stages

  # Point FIFO words are read by the fabric only behind the synchronized
  # write pointer, so they are held while they cross.
  set point_words [get_cells u_point_fifo.g_entry*.record*]
  set_max_delay $crossing_bound -ignore_clock_latency -from $point_words -to [get_clocks clk_fab]
  set_false_path -hold -from $point_words -to [get_clocks clk_fab]

  # The status counters are copied by the fabric only after the snapshot
  # handshake has frozen them.
  set status_words [get_cells u_config.status*]
  set_max_delay $crossing_bound -ignore_clock_latency -from $status_words -to [get_clocks clk_fab]
  set_false_path -hold -from $status_words -to [get_clocks clk_fab]

  # The held configuration copy is loaded by the core only after the
  # synchronized request, and the busy bit holds it until the acknowledge.
  set held_words [get_cells u_ahb_regs.cfg_held*]
  set_max_delay $crossing_bound -ignore_clock_latency -from $held_words -to $core_clocks
  set_false_path -hold -from $held_words -to $core_clocks

  # The reset ports are asynchronous and reach only the release
  # synchronizers while scan mode is off.
  set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
  set_false_path -hold -from $reset_inputs

  # scan_in reaches the scan flops' shift input, which scan_en holds off in
  # these modes, so it is bounded like an asynchronous input.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]

} else {

  # In scan mode the scan clock launches the rate request into the sample
  # mux's slow-side enable synchronizer, which stays on clk_smp_s. The fast
  # sides run on scan_clk behind the test muxes, and every other first stage
  # is a scan flop on scan_clk here, so both are timed normally.
  set mux_first_stages [get_pins u_clocks.u_smp_mux.u_enable_sync_b.sync_stage1_reg/D]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks scan_clk] -to $mux_first_stages
  set_false_path -hold -from [get_clocks scan_clk] -to $mux_first_stages

  # The raw clocks launch each mux input's enable into the other input's
  # synchronizer, and the enables into the fabric's read-back synchronizer.
  set_max_delay $crossing_bound -ignore_clock_latency -from $raw_clocks -to $first_stages
  set_false_path -hold -from $raw_clocks -to $first_stages

  # The tester drives the resets through the scan-mode bypass, but the
  # release synchronizers on the raw clocks still see them asynchronously.
  # The bound counts from the tester's edge, so it adds the 12 ns port delay.
  set_max_delay [expr {$crossing_bound + 12.0}] -ignore_clock_latency -from $reset_inputs -to $raw_clocks
  set_false_path -hold -from $reset_inputs -to $raw_clocks

  # The fast side of each glitch-free mux (release, enable synchronizer and
  # enable flop) runs on scan_clk ahead of the tree, about 1.6 ns before the
  # port registers, and the resets reach it through the scan bypass. With
  # scan_mode high each gate passes input a whatever these flops hold
  # (pass_a = enable_a | scan_mode), so their resets are bounded like the
  # release synchronizers' above, within the scan period, and not timed
  # against the tester's budget at the mean port register.
  set mux_fast_sides {}
  foreach mux {u_core_mux u_smp_mux} {
    foreach pattern {u_release_a.sync_stage* u_enable_sync_a.sync_stage* u_enable_a.u_cell} {
      set mux_fast_sides [concat $mux_fast_sides [get_pins u_clocks.$mux.$pattern/RESET_B]]
    }
  }
  set_max_delay [expr {$crossing_bound + 12.0}] -ignore_clock_latency -from $reset_inputs -to $mux_fast_sides
  set_false_path -hold -from $reset_inputs -to $mux_fast_sides
}
