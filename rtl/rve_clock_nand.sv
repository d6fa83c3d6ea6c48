// =============================================================================
// rve_clock_nand.sv : NAND cell on a clock path
// =============================================================================

module rve_clock_nand (
  input  logic a,
  input  logic b,
  output logic y
);

  sg13g2_nand2_2 u_cell (
    .A (a),
    .B (b),
    .Y (y)
  );

endmodule
