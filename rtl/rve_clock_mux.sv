// =============================================================================
// rve_clock_mux.sv : glitch-free mux of two asynchronous clocks
// =============================================================================

module rve_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic select_b,
  output logic clk_out,
  output logic on_a,
  output logic on_b
);

  // ===========================================================================
  // Release on each input clock
  // ===========================================================================

  logic release_a_n;
  logic release_b_n;

  rve_reset_sync u_release_a (
    .clk       (clk_a),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (release_a_n)
  );

  rve_reset_sync u_release_b (
    .clk       (clk_b),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (release_b_n)
  );

  // ===========================================================================
  // Enable interlock
  // ===========================================================================

  // An input asks for its gate only while the other enable reads low, and the
  // request passes two flops on its own clock, so the old gate is closed and
  // its last pulse finished before the new gate opens.
  logic want_a;
  logic want_b;
  logic enable_a;
  logic enable_b;

  assign want_a = ~select_b & ~enable_b;
  assign want_b = select_b & ~enable_a;

  rve_sync u_enable_sync_a (
    .clk   (clk_a),
    .rst_n (release_a_n),
    .d     (want_a),
    .q     (enable_a)
  );

  rve_sync u_enable_sync_b (
    .clk   (clk_b),
    .rst_n (release_b_n),
    .d     (want_b),
    .q     (enable_b)
  );

  assign on_a = enable_a;
  assign on_b = enable_b;

  // ===========================================================================
  // Gates and output
  // ===========================================================================

  logic gated_a;
  logic gated_b;

  rve_clock_gate u_gate_a (
    .clk         (clk_a),
    .rst_n       (1'b1),
    .enable      (enable_a),
    .test_enable (1'b0),
    .gclk        (gated_a)
  );

  rve_clock_gate u_gate_b (
    .clk         (clk_b),
    .rst_n       (1'b1),
    .enable      (enable_b),
    .test_enable (1'b0),
    .gclk        (gated_b)
  );

  rve_clock_or u_or (
    .clk_a   (gated_a),
    .clk_b   (gated_b),
    .clk_out (clk_out)
  );

  // ===========================================================================
  // Assertions
  // ===========================================================================

  // Output pulse widths are checked through their causes. A high pulse is one
  // whole high phase of one input, because the gate latch holds its enable
  // while that clock is high. A gate opens only at a falling edge of its own
  // clock with the other gated clock low, so the low gap is at least half a
  // period of the opening input, never less than half of clk_a.
  always @(posedge clk_out) begin
    assert (gated_a != gated_b);
    assert (!(enable_a && enable_b));
  end

  always @(negedge clk_a) begin
    assert (!(enable_a && gated_b));
  end

  always @(negedge clk_b) begin
    assert (!(enable_b && gated_a));
  end

endmodule
