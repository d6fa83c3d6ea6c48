// =============================================================================
// rve_fft_twiddle_product.sv : one twiddle product with its own operands
// =============================================================================

module rve_fft_twiddle_product #(
  parameter bit SUBTRACT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] in_data,
  input  logic [7:0]  first_one,
  input  logic [7:0]  first_two,
  input  logic [7:0]  first_negative,
  input  logic [7:0]  second_one,
  input  logic [7:0]  second_two,
  input  logic [7:0]  second_negative,

  output logic [31:0] held_data,
  output logic [30:0] sum,
  output logic [30:0] carry
);

  // ===========================================================================
  // Operand registers
  // ===========================================================================

  // Each product keeps its own copy of the operands, so that every operand
  // bit drives one compressor tree and sits next to it.
  logic [7:0] held_first_one;
  logic [7:0] held_first_two;
  logic [7:0] held_first_negative;
  logic [7:0] held_second_one;
  logic [7:0] held_second_two;
  logic [7:0] held_second_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_data            <= '0;
      held_first_one       <= '0;
      held_first_two       <= '0;
      held_first_negative  <= '0;
      held_second_one      <= '0;
      held_second_two      <= '0;
      held_second_negative <= '0;
    end else begin
      held_data            <= in_data;
      held_first_one       <= first_one;
      held_first_two       <= first_two;
      held_first_negative  <= first_negative;
      held_second_one      <= second_one;
      held_second_two      <= second_two;
      held_second_negative <= second_negative;
    end
  end

  // ===========================================================================
  // Product in carry-save form
  // ===========================================================================

  // re * first +- im * second + 2^14. The results fit 16 bits after the shift
  // by 15, so 31 bits of the sum are enough.
  logic [30:0] product_sum;
  logic [30:0] product_carry;

  rve_multiply_add #(
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .OUT_WIDTH (31),
    .SUBTRACT  (SUBTRACT),
    .ADDEND    (31'd16384)
  ) u_multiply (
    .a0          (held_data[15:0]),
    .b0_one      (held_first_one),
    .b0_two      (held_first_two),
    .b0_negative (held_first_negative),
    .a1          (held_data[31:16]),
    .b1_one      (held_second_one),
    .b1_two      (held_second_two),
    .b1_negative (held_second_negative),
    .sum         (product_sum),
    .carry       (product_carry)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum   <= '0;
      carry <= '0;
    end else begin
      sum   <= product_sum;
      carry <= product_carry;
    end
  end

endmodule
