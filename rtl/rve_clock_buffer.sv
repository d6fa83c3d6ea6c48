// =============================================================================
// rve_clock_buffer.sv : fixed buffer on a clock root
// =============================================================================

module rve_clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  sg13g2_buf_2 u_cell (
    .A (clk_in),
    .X (clk_out)
  );

endmodule
