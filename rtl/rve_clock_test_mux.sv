// =============================================================================
// rve_clock_test_mux.sv : functional or scan clock onto a clock path
// =============================================================================

module rve_clock_test_mux (
  input  logic clk_functional,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  // Built from NOR cells, which rise slower than they fall. The weaker first
  // NOR sets the pair's rise and fall difference against that of the
  // glitch-free mux's NAND pair after it, so the clock keeps an even duty
  // cycle (the kit's tables at the slow corner, checked by make duty-cycle).
  logic functional_n;
  logic scan_n;

  sg13g2_nor2_1 u_gate_functional (
    .A (scan_mode),
    .B (clk_functional),
    .Y (functional_n)
  );

  sg13g2_nor2b_2 u_gate_scan (
    .A   (scan_clk),
    .B_N (scan_mode),
    .Y   (scan_n)
  );

  sg13g2_nor2_2 u_cell (
    .A (scan_n),
    .B (functional_n),
    .Y (clk_out)
  );

endmodule
