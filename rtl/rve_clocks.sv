// =============================================================================
// rve_clocks.sv : divider, clock muxes, rate register and reset synchronizers
// =============================================================================

module rve_clocks (
  input  logic clk_core,
  input  logic clk_smp_f,
  input  logic clk_smp_s,
  input  logic clk_fab,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_core_n,
  input  logic rst_smp_n,
  input  logic rst_fab_n,
  input  logic rate_write,
  input  logic rate_write_slow,
  output logic rate_slow,
  output logic rate_busy,
  output logic core_on_slow,
  output logic smp_on_slow,
  output logic core_clk,
  output logic smp_clk,
  output logic fab_clk,
  output logic adc_clk,
  output logic core_rst_n,
  output logic smp_rst_n,
  output logic fab_rst_n,
  output logic keep_rst_n,
  output logic core_keep_rst_n
);

  // ===========================================================================
  // Power-on reset
  // ===========================================================================

  // The divider, both muxes and the rate register reset only when the core and
  // fabric resets are asserted together, so a reset of one domain never stops
  // the clock that has to release it.
  logic power_on_rst_n;

  assign power_on_rst_n = rst_core_n | rst_fab_n;

  // ===========================================================================
  // Core divider
  // ===========================================================================

  logic divider_rst_n;
  logic divider_hold_n;
  logic clk_core_half_n;

  rve_reset_sync u_divider_release (
    .clk       (clk_core),
    .rst_n     (power_on_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (divider_rst_n)
  );

  // Held in reset in scan mode, so the slow input of the core mux rests high
  // and only the test clock reaches the tree.
  assign divider_hold_n = divider_rst_n & ~scan_mode;

  rve_clock_divider u_divider (
    .clk        (clk_core),
    .rst_n      (divider_hold_n),
    .clk_half_n (clk_core_half_n)
  );

  // ===========================================================================
  // Test muxes
  // ===========================================================================

  // scan_clk takes the place of each glitch-free mux's fast input, which the
  // mux passes in scan mode. The fabric clock has a test mux of its own.
  logic core_fast_clk;
  logic smp_fast_clk;

  rve_clock_test_mux u_core_test_mux (
    .clk_functional (clk_core),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (core_fast_clk)
  );

  rve_clock_test_mux u_smp_test_mux (
    .clk_functional (clk_smp_f),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (smp_fast_clk)
  );

  rve_clock_test_mux u_fab_test_mux (
    .clk_functional (clk_fab),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (fab_clk)
  );

  // ===========================================================================
  // Glitch-free muxes and forwarded sample clock
  // ===========================================================================

  logic core_on_a;
  logic core_on_b;
  logic smp_on_a;
  logic smp_on_b;

  rve_clock_mux u_core_mux (
    .clk_a     (core_fast_clk),
    .clk_b     (clk_core_half_n),
    .rst_n     (power_on_rst_n),
    .scan_mode (scan_mode),
    .select_b  (rate_slow),
    .clk_out   (core_clk),
    .on_a      (core_on_a),
    .on_b      (core_on_b)
  );

  rve_clock_mux u_smp_mux (
    .clk_a     (smp_fast_clk),
    .clk_b     (clk_smp_s),
    .rst_n     (power_on_rst_n),
    .scan_mode (scan_mode),
    .select_b  (rate_slow),
    .clk_out   (smp_clk),
    .on_a      (smp_on_a),
    .on_b      (smp_on_b)
  );

  rve_clock_buffer u_adc_clock_buffer (
    .clk_in  (smp_clk),
    .clk_out (adc_clk)
  );

  // ===========================================================================
  // Domain resets
  // ===========================================================================

  rve_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  rve_reset_sync u_smp_reset (
    .clk       (smp_clk),
    .rst_n     (rst_smp_n),
    .scan_mode (scan_mode),
    .rst_out_n (smp_rst_n)
  );

  rve_reset_sync u_fab_reset (
    .clk       (fab_clk),
    .rst_n     (rst_fab_n),
    .scan_mode (scan_mode),
    .rst_out_n (fab_rst_n)
  );

  // Power-on release on the fabric and core trees
  rve_reset_sync u_keep_reset (
    .clk       (fab_clk),
    .rst_n     (power_on_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (keep_rst_n)
  );

  rve_reset_sync u_core_keep_reset (
    .clk       (core_clk),
    .rst_n     (power_on_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_keep_rst_n)
  );

  // ===========================================================================
  // Rate register
  // ===========================================================================

  logic [3:0] mux_status;
  logic       rate_accept;
  logic       rate_applied;

  rve_sync #(
    .WIDTH (4)
  ) u_status_sync (
    .clk   (fab_clk),
    .rst_n (keep_rst_n),
    .d     ({smp_on_b, smp_on_a, core_on_b, core_on_a}),
    .q     (mux_status)
  );

  assign core_on_slow = mux_status[1];
  assign smp_on_slow  = mux_status[3];
  assign rate_accept  = rate_write & ~rate_busy;
  assign rate_applied = (mux_status == {rate_slow, ~rate_slow, rate_slow, ~rate_slow});

  always_ff @(posedge fab_clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      rate_slow <= 1'b0;
      rate_busy <= 1'b0;
    end else begin
      if (rate_accept) begin
        rate_slow <= rate_write_slow;
      end
      rate_busy <= rate_accept | (rate_busy & ~rate_applied);
    end
  end

endmodule
