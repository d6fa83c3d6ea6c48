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
  // n * [0, 2, 1, 3][q] of W_SIZE.
  logic [LOG-1:0]    position;
  logic [1:0]        quarter;
  logic [SPAN_W-1:0] offset;
  logic [LOG-1:0]    single;
  logic [LOG-1:0]    double;
  logic [LOG-1:0]    exponent;
  logic [15:0]       cosine;
  logic [15:0]       sine;
  logic              bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (in_valid) begin
      position <= position + LOG'(1);
    end
  end

  assign quarter = position[LOG-1:LOG-2];
  assign offset  = position[SPAN_W-1:0];
  assign single  = LOG'(offset);
  assign double  = LOG'({offset, 1'b0});

  always_comb begin
    case (quarter)
      2'd0:    exponent = '0;
      2'd1:    exponent = double;
      2'd2:    exponent = single;
      default: exponent = single + double;
    endcase
  end

  // W^0 is passed through unchanged, since its table entry is 32767
  assign bypass = (quarter == 2'd0) | (offset == '0);

  rve_twiddle_rom #(
    .SIZE (SIZE)
  ) u_rom (
    .exponent (8'(exponent)),
    .cosine   (cosine),
    .sine     (sine)
  );

  // ===========================================================================
  // Operand registers
  // ===========================================================================

  logic        operand_valid;
  logic        operand_bypass;
  logic [31:0] operand_data;
  logic [15:0] operand_cosine;
  logic [15:0] operand_sine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid  <= 1'b0;
      operand_bypass <= 1'b0;
      operand_data   <= '0;
      operand_cosine <= '0;
      operand_sine   <= '0;
    end else begin
      operand_valid  <= in_valid;
      operand_bypass <= bypass;
      operand_data   <= in_data;
      operand_cosine <= cosine;
      operand_sine   <= sine;
    end
  end

  // ===========================================================================
  // Products in carry-save form
  // ===========================================================================

  // re' = (re c - im s + 2^14) >> 15 and im' = (re s + im c + 2^14) >> 15.
  // The results fit 16 bits, so 31 bits of each sum are enough.
  logic [30:0] real_sum;
  logic [30:0] real_carry;
  logic [30:0] imag_sum;
  logic [30:0] imag_carry;

  rve_multiply_add #(
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .OUT_WIDTH (31),
    .SUBTRACT  (1'b1),
    .ADDEND    (31'd16384)
  ) u_real (
    .a0    (operand_data[15:0]),
    .b0    (operand_cosine),
    .a1    (operand_data[31:16]),
    .b1    (operand_sine),
    .sum   (real_sum),
    .carry (real_carry)
  );

  rve_multiply_add #(
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .OUT_WIDTH (31),
    .SUBTRACT  (1'b0),
    .ADDEND    (31'd16384)
  ) u_imag (
    .a0    (operand_data[15:0]),
    .b0    (operand_sine),
    .a1    (operand_data[31:16]),
    .b1    (operand_cosine),
    .sum   (imag_sum),
    .carry (imag_carry)
  );

  logic        partial_valid;
  logic        partial_bypass;
  logic [31:0] partial_data;
  logic [30:0] partial_real_sum;
  logic [30:0] partial_real_carry;
  logic [30:0] partial_imag_sum;
  logic [30:0] partial_imag_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid      <= 1'b0;
      partial_bypass     <= 1'b0;
      partial_data       <= '0;
      partial_real_sum   <= '0;
      partial_real_carry <= '0;
      partial_imag_sum   <= '0;
      partial_imag_carry <= '0;
    end else begin
      partial_valid      <= operand_valid;
      partial_bypass     <= operand_bypass;
      partial_data       <= operand_data;
      partial_real_sum   <= real_sum;
      partial_real_carry <= real_carry;
      partial_imag_sum   <= imag_sum;
      partial_imag_carry <= imag_carry;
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
