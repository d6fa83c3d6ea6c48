// =============================================================================
// rve_clock_gate.sv : latch-based clock gate with test enable
// =============================================================================

module rve_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // The gate stays open while the registers behind it are in reset, so they
  // also see the reset on a clock edge when their reset net starts low.
  logic gate_enable;

  assign gate_enable = enable | ~rst_n;

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (gate_enable),
    .SCE  (test_enable),
    .GCLK (gclk)
  );

endmodule
