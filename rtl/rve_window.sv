// =============================================================================
// rve_window.sv : Hann window on the resampled points
// =============================================================================

module rve_window (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_last,
  input  logic [10:0] in_tag,
  input  logic [7:0]  in_index,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,

  output logic        out_valid,
  output logic        out_last,
  output logic [10:0] out_tag,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  // ===========================================================================
  // Coefficient lookup
  // ===========================================================================

  // The coefficient is registered as Booth digits, which takes the digit
  // encoding out of the multiplier cycle.
  logic [15:0] coefficient;
  logic [8:0]  coefficient_one;
  logic [8:0]  coefficient_two;
  logic [8:0]  coefficient_negative;

  rve_hann_rom u_rom (
    .index       (in_index),
    .coefficient (coefficient)
  );

  rve_booth_encode #(
    .WIDTH (18)
  ) u_digits (
    .value    ({2'b00, coefficient}),
    .one      (coefficient_one),
    .two      (coefficient_two),
    .negative (coefficient_negative)
  );

  logic        operand_valid;
  logic        operand_last;
  logic [15:0] operand_i;
  logic [15:0] operand_q;
  logic [8:0]  operand_one;
  logic [8:0]  operand_two;
  logic [8:0]  operand_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid    <= 1'b0;
      operand_last     <= 1'b0;
      operand_i        <= '0;
      operand_q        <= '0;
      operand_one      <= '0;
      operand_two      <= '0;
      operand_negative <= '0;
    end else begin
      operand_valid    <= in_valid;
      operand_last     <= in_valid & in_last;
      operand_i        <= in_i;
      operand_q        <= in_q;
      operand_one      <= coefficient_one;
      operand_two      <= coefficient_two;
      operand_negative <= coefficient_negative;
    end
  end

  // A frame's tag is held from its last point, which leaves the pipeline
  // long before the next frame's last point arrives.
  logic tag_load;
  logic tag_clk;

  assign tag_load = in_valid & in_last;

  rve_clock_gate u_tag_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (tag_load),
    .test_enable (1'b0),
    .gclk        (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_tag <= '0;
    end else begin
      out_tag <= in_tag;
    end
  end

  // ===========================================================================
  // Products in carry-save form
  // ===========================================================================

  // x * w + 2^15 in 32 bits, the result is bits 31:16
  logic [31:0] i_sum;
  logic [31:0] i_carry;
  logic [31:0] q_sum;
  logic [31:0] q_carry;

  rve_multiply_add #(
    .A_WIDTH   (16),
    .B_WIDTH   (18),
    .OUT_WIDTH (32),
    .PRODUCTS  (1),
    .ADDEND    (32'd32768)
  ) u_multiply_i (
    .a0          (operand_i),
    .b0_one      (operand_one),
    .b0_two      (operand_two),
    .b0_negative (operand_negative),
    .a1          (16'd0),
    .b1_one      (9'd0),
    .b1_two      (9'd0),
    .b1_negative (9'd0),
    .sum         (i_sum),
    .carry       (i_carry)
  );

  rve_multiply_add #(
    .A_WIDTH   (16),
    .B_WIDTH   (18),
    .OUT_WIDTH (32),
    .PRODUCTS  (1),
    .ADDEND    (32'd32768)
  ) u_multiply_q (
    .a0          (operand_q),
    .b0_one      (operand_one),
    .b0_two      (operand_two),
    .b0_negative (operand_negative),
    .a1          (16'd0),
    .b1_one      (9'd0),
    .b1_two      (9'd0),
    .b1_negative (9'd0),
    .sum         (q_sum),
    .carry       (q_carry)
  );

  logic        partial_valid;
  logic        partial_last;
  logic [31:0] partial_i_sum;
  logic [31:0] partial_i_carry;
  logic [31:0] partial_q_sum;
  logic [31:0] partial_q_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid   <= 1'b0;
      partial_last    <= 1'b0;
      partial_i_sum   <= '0;
      partial_i_carry <= '0;
      partial_q_sum   <= '0;
      partial_q_carry <= '0;
    end else begin
      partial_valid   <= operand_valid;
      partial_last    <= operand_last;
      partial_i_sum   <= i_sum;
      partial_i_carry <= i_carry;
      partial_q_sum   <= q_sum;
      partial_q_carry <= q_carry;
    end
  end

  // ===========================================================================
  // Final addition and output
  // ===========================================================================

  logic [31:0] i_total;
  logic [31:0] q_total;

  assign i_total = partial_i_sum + partial_i_carry;
  assign q_total = partial_q_sum + partial_q_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
      out_i     <= '0;
      out_q     <= '0;
    end else begin
      out_valid <= partial_valid;
      out_last  <= partial_last;
      out_i     <= i_total[31:16];
      out_q     <= q_total[31:16];
    end
  end

endmodule
