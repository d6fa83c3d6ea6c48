// =============================================================================
// rve_clock_enable.sv : gate enable flop on the falling clock edge
// =============================================================================

module rve_clock_enable (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic clk_n;

  sg13g2_inv_1 u_clock_inverter (
    .A (clk),
    .Y (clk_n)
  );

  sg13g2_dfrbpq_1 u_cell (
    .CLK     (clk_n),
    .D       (d),
    .RESET_B (rst_n),
    .Q       (q)
  );

endmodule
