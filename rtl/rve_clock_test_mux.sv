// =============================================================================
// rve_clock_test_mux.sv : functional or scan clock onto a tree root
// =============================================================================

module rve_clock_test_mux (
  input  logic clk_functional,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  sg13g2_mux2_2 u_cell (
    .A0 (clk_functional),
    .A1 (scan_clk),
    .S  (scan_mode),
    .X  (clk_out)
  );

endmodule
