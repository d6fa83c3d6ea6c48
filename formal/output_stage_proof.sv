// =============================================================================
// output_stage_proof.sv : both resampler output stages agree from reset
// =============================================================================

module output_stage_proof (
  input logic clk,
  input logic rst_n
);

  logic        out_valid;
  logic        out_last;
  logic [10:0] out_tag;
  logic [7:0]  out_index;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        mutant_out_valid;
  logic        mutant_out_last;
  logic [10:0] mutant_out_tag;
  logic [7:0]  mutant_out_index;
  logic [15:0] mutant_out_i;
  logic [15:0] mutant_out_q;

  // Every other input of the resampler is left free.
  rve_resampler u_resampler (
    .clk              (clk),
    .rst_n            (rst_n),
    .out_valid        (out_valid),
    .out_last         (out_last),
    .out_tag          (out_tag),
    .out_index        (out_index),
    .out_i            (out_i),
    .out_q            (out_q),
    .mutant_out_valid (mutant_out_valid),
    .mutant_out_last  (mutant_out_last),
    .mutant_out_tag   (mutant_out_tag),
    .mutant_out_index (mutant_out_index),
    .mutant_out_i     (mutant_out_i),
    .mutant_out_q     (mutant_out_q)
  );

  // reset until the first rising clock edge
  logic started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @* begin
    if (!started) assume (!rst_n);
    if (started) assert ({out_valid, out_last, out_tag, out_index, out_i, out_q} ==
                         {mutant_out_valid, mutant_out_last, mutant_out_tag, mutant_out_index,
                          mutant_out_i, mutant_out_q});
  end

endmodule
