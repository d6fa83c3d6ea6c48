// =============================================================================
// rve_resampler_divide_stage.sv : one restoring division step, registered
// =============================================================================

module rve_resampler_divide_stage #(
  parameter int PAYLOAD_W = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic [23:0]          in_remainder,
  input  logic [11:0]          in_digits,
  input  logic [23:0]          in_divisor,
  input  logic [PAYLOAD_W-1:0] in_payload,

  output logic                 out_valid,
  output logic [23:0]          out_remainder,
  output logic [11:0]          out_digits,
  output logic [23:0]          out_divisor,
  output logic [PAYLOAD_W-1:0] out_payload
);

  // ===========================================================================
  // Division step
  // ===========================================================================

  // The remainder stays below the divisor, so 24 bits hold it. The digits
  // shift numerator bits out at the top and quotient bits in at the bottom.
  logic [24:0] partial;
  logic [24:0] trial;
  logic        fits;

  assign partial = {in_remainder, in_digits[11]};
  assign trial   = partial - {1'b0, in_divisor};

  // The decision takes a carry tree, so it is ready before the difference
  rve_prefix_compare #(
    .WIDTH (25)
  ) u_compare (
    .a        (partial),
    .b        ({1'b0, in_divisor}),
    .at_least (fits)
  );

  // ===========================================================================
  // Stage register
  // ===========================================================================

  logic stage_clk;

  rve_clock_gate u_stage_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (in_valid),
    .test_enable (1'b0),
    .gclk        (stage_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_remainder <= '0;
      out_digits    <= '0;
      out_divisor   <= '0;
      out_payload   <= '0;
    end else begin
      out_remainder <= fits ? trial[23:0] : partial[23:0];
      out_digits    <= {in_digits[10:0], fits};
      out_divisor   <= in_divisor;
      out_payload   <= in_payload;
    end
  end

endmodule
