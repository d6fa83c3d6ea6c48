// =============================================================================
// clock_gate_cell.sv : behavioural clock gate cell for formal proofs
// =============================================================================

// The kit's cell is a latch that opens while the clock is low, followed by an
// AND gate. Formal tools read this model in its place.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
