// =============================================================================
// rve_multiply_add.sv : sum of two signed products, carry-save result
// =============================================================================

// sum + carry equals a0 * b0 + a1 * b1 + ADDEND modulo 2^OUT_WIDTH, or
// a0 * b0 - a1 * b1 + ADDEND with SUBTRACT set. Each multiplier b arrives as
// its Booth digits from rve_booth_encode, so that a caller can register them.
// With PRODUCTS = 1 the a1 and b1 inputs are unused. The caller registers both
// words and adds them in the next cycle, because the kit has no full-adder
// cell and the compressor tree and the carry chain do not fit one cycle.

module rve_multiply_add #(
  parameter int                   A_WIDTH   = 16,
  parameter int                   B_WIDTH   = 16,
  parameter int                   OUT_WIDTH = 32,
  parameter int                   PRODUCTS  = 2,
  parameter bit                   SUBTRACT  = 1'b0,
  parameter logic [OUT_WIDTH-1:0] ADDEND    = '0
) (
  input  logic [A_WIDTH-1:0]   a0,
  input  logic [B_WIDTH/2-1:0] b0_one,
  input  logic [B_WIDTH/2-1:0] b0_two,
  input  logic [B_WIDTH/2-1:0] b0_negative,
  input  logic [A_WIDTH-1:0]   a1,
  input  logic [B_WIDTH/2-1:0] b1_one,
  input  logic [B_WIDTH/2-1:0] b1_two,
  input  logic [B_WIDTH/2-1:0] b1_negative,
  output logic [OUT_WIDTH-1:0] sum,
  output logic [OUT_WIDTH-1:0] carry
);

  localparam int DIGITS   = B_WIDTH / 2;
  localparam int PP_WIDTH = A_WIDTH + 1;
  localparam int ROWS     = PRODUCTS * (DIGITS + 1) + 1;

  // ===========================================================================
  // Tree shape
  // ===========================================================================

  function automatic int rows_after(int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int level_count(int rows);
    int levels;
    int remaining;
    levels = 0;
    remaining = rows;
    while (remaining > 2) begin
      remaining = rows_after(remaining);
      levels = levels + 1;
    end
    return levels;
  endfunction

  function automatic int rows_at(int level);
    int remaining;
    remaining = ROWS;
    for (int step = 0; step < level; step++) begin
      remaining = rows_after(remaining);
    end
    return remaining;
  endfunction

  // Each partial product is stored with its sign bit inverted, which adds
  // 2^(PP_WIDTH-1) to it. The constant row takes those offsets back out.
  function automatic logic [OUT_WIDTH-1:0] constant_row();
    logic [OUT_WIDTH-1:0] value;
    logic [OUT_WIDTH-1:0] one;
    value = ADDEND;
    one = '0;
    one[0] = 1'b1;
    for (int product = 0; product < PRODUCTS; product++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        if (PP_WIDTH - 1 + 2 * digit < OUT_WIDTH) begin
          value = value - (one << (PP_WIDTH - 1 + 2 * digit));
        end
      end
    end
    return value;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  // ===========================================================================
  // Radix-4 Booth partial products
  // ===========================================================================

  logic [A_WIDTH-1:0]   multiplicand [2];
  logic [DIGITS-1:0]    digit_one [2];
  logic [DIGITS-1:0]    digit_two [2];
  logic [DIGITS-1:0]    digit_negative [2];
  logic [OUT_WIDTH-1:0] rows [ROWS];

  assign multiplicand[0]   = a0;
  assign multiplicand[1]   = a1;
  assign digit_one[0]      = b0_one;
  assign digit_one[1]      = b1_one;
  assign digit_two[0]      = b0_two;
  assign digit_two[1]      = b1_two;
  assign digit_negative[0] = b0_negative;
  assign digit_negative[1] = b1_negative;

  for (genvar product = 0; product < PRODUCTS; product++) begin : g_product
    logic [DIGITS-1:0]    negative;
    logic [OUT_WIDTH-1:0] negative_row;

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic                one;
      logic                two;
      logic [PP_WIDTH-1:0] selected;
      logic [PP_WIDTH-1:0] flipped;
      logic [PP_WIDTH-1:0] biased;

      assign one      = digit_one[product][digit];
      assign two      = digit_two[product][digit];
      // A Booth digit never sets both one and two, so the selection is a
      // plain AND-OR and the two selects fan out side by side.
      assign selected = ({PP_WIDTH{one}} & {multiplicand[product][A_WIDTH-1], multiplicand[product]})
                      | ({PP_WIDTH{two}} & {multiplicand[product], 1'b0});

      if (product == 1 && SUBTRACT) begin : g_subtract
        assign negative[digit] = ~digit_negative[product][digit];
      end else begin : g_add
        assign negative[digit] = digit_negative[product][digit];
      end

      assign flipped = selected ^ {PP_WIDTH{negative[digit]}};
      assign biased  = {~flipped[PP_WIDTH-1], flipped[PP_WIDTH-2:0]};
      assign rows[product*DIGITS+digit] = OUT_WIDTH'(biased) << (2 * digit);
    end

    // Two's complement negation completes with a one at each digit's weight
    always_comb begin
      negative_row = '0;
      for (int digit = 0; digit < DIGITS; digit++) begin
        negative_row[2*digit] = negative[digit];
      end
    end

    assign rows[PRODUCTS*DIGITS+product] = negative_row;
  end

  assign rows[ROWS-1] = constant_row();

  // ===========================================================================
  // Carry-save compressor tree
  // ===========================================================================

  logic [OUT_WIDTH-1:0] tree [LEVELS+1][ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : g_leaf
    assign tree[0][row] = rows[row];
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = rows_at(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [OUT_WIDTH-1:0] x;
      logic [OUT_WIDTH-1:0] y;
      logic [OUT_WIDTH-1:0] z;

      assign x = tree[level][3*group];
      assign y = tree[level][3*group+1];
      assign z = tree[level][3*group+2];
      assign tree[level+1][2*group]   = x ^ y ^ z;
      assign tree[level+1][2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar row = 0; row < COUNT % 3; row++) begin : g_pass
      assign tree[level+1][2*GROUPS+row] = tree[level][3*GROUPS+row];
    end
  end

  assign sum   = tree[LEVELS][0];
  assign carry = tree[LEVELS][1];

endmodule
