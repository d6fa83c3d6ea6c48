// =============================================================================
// rve_clock_divider.sv : divide-by-two flop with inverted clock output
// =============================================================================

module rve_clock_divider (
  input  logic clk,
  input  logic rst_n,
  output logic clk_half_n
);

  // The inverted output drives the mux gate and its own data input with no
  // buffer, because the true output would need one to reach the same load.
  logic half;

  sg13g2_dfrbp_2 u_cell (
    .CLK     (clk),
    .D       (clk_half_n),
    .RESET_B (rst_n),
    .Q       (half),
    .Q_N     (clk_half_n)
  );

endmodule
