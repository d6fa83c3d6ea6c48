// =============================================================================
// rve_fft_twiddle.sv : FFT twiddle multiplier after a stage pair
// =============================================================================

module rve_fft_twiddle #(
  parameter int SIZE = 256
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [31:0] in_data,

  output logic        out_valid,
  output logic [31:0] out_data
);

  localparam int LOG    = $clog2(SIZE);
  localparam int SPAN_W = LOG - 2;

  // ===========================================================================
  // Exponent and coefficient
  // ===========================================================================

  // Quarter q of a block of SIZE points, offset n, gets the exponent
  // n * [0, 2, 1, 3][q] of W_SIZE. The exponent of the next point is
  // registered with the position, so the table is read from flops.
  logic [LOG-1:0]    position;
  logic [LOG-1:0]    next_position;
  logic [1:0]        quarter;
  logic [SPAN_W-1:0] offset;
  logic [LOG-1:0]    single;
  logic [LOG-1:0]    double;
  logic [LOG-1:0]    next_exponent;
  logic              next_bypass;
  logic [LOG-1:0]    exponent;
  logic              bypass;
  logic [15:0]       cosine;
  logic [15:0]       sine;

  assign next_position = position + LOG'(1);
  assign quarter       = next_position[LOG-1:LOG-2];
  assign offset        = next_position[SPAN_W-1:0];
  assign single        = LOG'(offset);
  assign double        = LOG'({offset, 1'b0});

  always_comb begin
    case (quarter)
      2'd0:    next_exponent = '0;
      2'd1:    next_exponent = double;
      2'd2:    next_exponent = single;
      default: next_exponent = single + double;
    endcase
  end

  // W^0 is passed through unchanged, since its table entry is 32767
  assign next_bypass = (quarter == 2'd0) | (offset == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      exponent <= '0;
      bypass   <= 1'b1;
    end else if (in_valid) begin
      position <= next_position;
      exponent <= next_exponent;
      bypass   <= next_bypass;
    end
  end

  rve_twiddle_rom #(
    .SIZE (SIZE)
  ) u_rom (
    .exponent (8'(exponent)),
    .cosine   (cosine),
    .sine     (sine)
  );

  // ===========================================================================
  // Products in carry-save form
  // ===========================================================================

  // The coefficients are registered as Booth digits, which takes the digit
  // encoding out of the multiplier cycle.
  logic [7:0] cosine_one;
  logic [7:0] cosine_two;
  logic [7:0] cosine_negative;
  logic [7:0] sine_one;
  logic [7:0] sine_two;
  logic [7:0] sine_negative;

  rve_booth_encode #(
    .WIDTH (16)
  ) u_cosine_digits (
    .value    (cosine),
    .one      (cosine_one),
    .two      (cosine_two),
    .negative (cosine_negative)
  );

  rve_booth_encode #(
    .WIDTH (16)
  ) u_sine_digits (
    .value    (sine),
    .one      (sine_one),
    .two      (sine_two),
    .negative (sine_negative)
  );

  // re' = (re c - im s + 2^14) >> 15 and im' = (re s + im c + 2^14) >> 15
  logic [31:0] operand_data;
  logic [30:0] partial_real_sum;
  logic [30:0] partial_real_carry;
  logic [30:0] partial_imag_sum;
  logic [30:0] partial_imag_carry;

  rve_fft_twiddle_product #(
    .SUBTRACT (1'b1)
  ) u_real (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_data         (in_data),
    .first_one       (cosine_one),
    .first_two       (cosine_two),
    .first_negative  (cosine_negative),
    .second_one      (sine_one),
    .second_two      (sine_two),
    .second_negative (sine_negative),
    .held_data       (operand_data),
    .sum             (partial_real_sum),
    .carry           (partial_real_carry)
  );

  rve_fft_twiddle_product #(
    .SUBTRACT (1'b0)
  ) u_imag (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_data         (in_data),
    .first_one       (sine_one),
    .first_two       (sine_two),
    .first_negative  (sine_negative),
    .second_one      (cosine_one),
    .second_two      (cosine_two),
    .second_negative (cosine_negative),
    .held_data       (),
    .sum             (partial_imag_sum),
    .carry           (partial_imag_carry)
  );

  // Valid, bypass and the bypassed data follow the products
  logic        operand_valid;
  logic        operand_bypass;
  logic        partial_valid;
  logic        partial_bypass;
  logic [31:0] partial_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid  <= 1'b0;
      operand_bypass <= 1'b0;
      partial_valid  <= 1'b0;
      partial_bypass <= 1'b0;
      partial_data   <= '0;
    end else begin
      operand_valid  <= in_valid;
      operand_bypass <= bypass;
      partial_valid  <= operand_valid;
      partial_bypass <= operand_bypass;
      partial_data   <= operand_data;
    end
  end

  // ===========================================================================
  // Final addition and output
  // ===========================================================================

  logic [30:0] real_total;
  logic [30:0] imag_total;

  assign real_total = partial_real_sum + partial_real_carry;
  assign imag_total = partial_imag_sum + partial_imag_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= partial_valid;
      out_data  <= partial_bypass ? partial_data : {imag_total[30:15], real_total[30:15]};
    end
  end

endmodule
