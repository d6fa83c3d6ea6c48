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

  // An input asks for its gate only while the other gate's enable reads low,
  // and the request passes two flops on its own clock, so the old gate is
  // closed and its last pulse finished before the new gate opens.
  logic want_a;
  logic want_b;
  logic request_a;
  logic request_b;
  logic enable_a;
  logic enable_b;

  assign want_a = ~select_b & ~enable_b;
  assign want_b = select_b & ~enable_a;

  rve_sync u_enable_sync_a (
    .clk   (clk_a),
    .rst_n (release_a_n),
    .d     (want_a),
    .q     (request_a)
  );

  rve_sync u_enable_sync_b (
    .clk   (clk_b),
    .rst_n (release_b_n),
    .d     (want_b),
    .q     (request_b)
  );

  // ===========================================================================
  // Gate enables
  // ===========================================================================

  // Each enable is taken on the falling edge of the clock that it gates, so
  // it changes only while that clock is low and the gates need no latch.
  rve_clock_enable u_enable_a (
    .clk   (clk_a),
    .rst_n (release_a_n),
    .d     (request_a),
    .q     (enable_a)
  );

  rve_clock_enable u_enable_b (
    .clk   (clk_b),
    .rst_n (release_b_n),
    .d     (request_b),
    .q     (enable_b)
  );

  assign on_a = enable_a;
  assign on_b = enable_b;

  // Scan mode passes input a, which then carries scan_clk, and stops input b
  logic pass_a;
  logic pass_b;

  assign pass_a = enable_a | scan_mode;
  assign pass_b = enable_b & ~scan_mode;

  // ===========================================================================
  // Gates and output
  // ===========================================================================

  logic gated_a_n;
  logic gated_b_n;

  rve_clock_nand u_gate_a (
    .a (clk_a),
    .b (pass_a),
    .y (gated_a_n)
  );

  rve_clock_nand u_gate_b (
    .a (clk_b),
    .b (pass_b),
    .y (gated_b_n)
  );

  rve_clock_nand u_join (
    .a (gated_a_n),
    .b (gated_b_n),
    .y (clk_out)
  );

  // ===========================================================================
  // Assertions
  // ===========================================================================

  // Output pulse widths are checked through their causes. A high pulse is one
  // whole high phase of one input, because its enable changes only while that
  // clock is low. A gate opens only after the other enable has closed at its
  // own falling edge, so the low gap is at least half a period of the opening
  // input, never less than half of clk_a. Entering or leaving scan mode forces
  // both enables at once, so the pulse checks hold only outside it.
  always @(enable_a) begin
    if (release_a_n) begin
      assert (!clk_a);
    end
  end

  always @(enable_b) begin
    if (release_b_n) begin
      assert (!clk_b);
    end
  end

  always @(pass_a or pass_b) begin
    if (release_a_n && release_b_n) begin
      assert (!(pass_a && pass_b));
    end
  end

  always @(posedge clk_out) begin
    if (!scan_mode) begin
      assert ((clk_a && pass_a) != (clk_b && pass_b));
    end
  end

  always @(negedge clk_a) begin
    if (!scan_mode) begin
      assert (!(pass_a && !gated_b_n));
    end
  end

  always @(negedge clk_b) begin
    if (!scan_mode) begin
      assert (!(pass_b && !gated_a_n));
    end
  end

endmodule
