// =============================================================================
// rve_resampler_multiply.sv : interpolated beat sample in carry-save form
// =============================================================================

module rve_resampler_multiply (
  input  logic [12:0] base,
  input  logic [13:0] delta,
  input  logic [11:0] fraction,
  output logic [25:0] sum,
  output logic [25:0] carry
);

  // Bits 25:12 of sum + carry are base + floor((delta * fraction + 2048) /
  // 4096) modulo 2^14. The base sample and the rounding constant share one
  // row, so the twelve partial products and that row are reduced by
  // carry-save adders to two terms, modulo 2^26, which holds the full value.
  // The caller adds the two terms in the next cycle.

  function automatic logic [51:0] compress(input logic [25:0] x, input logic [25:0] y, input logic [25:0] z);
    logic [25:0] bit_sum;
    logic [25:0] bit_carry;
    bit_sum   = x ^ y ^ z;
    bit_carry = (x & y) | (x & z) | (y & z);
    return {bit_carry[24:0], 1'b0, bit_sum};
  endfunction

  // Partial products
  logic [25:0] multiplicand;
  logic [25:0] partial [13];

  assign multiplicand = {{12{delta[13]}}, delta};

  for (genvar j = 0; j < 12; j++) begin : g_partial
    assign partial[j] = fraction[j] ? (multiplicand << j) : 26'd0;
  end

  assign partial[12] = {base[12], base, 12'd2048};

  // Reduction, 13 terms to 2
  logic [25:0] level1 [9];
  logic [25:0] level2 [6];
  logic [25:0] level3 [4];
  logic [25:0] level4 [3];
  logic [25:0] level5 [2];

  assign {level1[1], level1[0]} = compress(partial[0], partial[1], partial[2]);
  assign {level1[3], level1[2]} = compress(partial[3], partial[4], partial[5]);
  assign {level1[5], level1[4]} = compress(partial[6], partial[7], partial[8]);
  assign {level1[7], level1[6]} = compress(partial[9], partial[10], partial[11]);
  assign level1[8]              = partial[12];

  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign {level2[5], level2[4]} = compress(level1[6], level1[7], level1[8]);

  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);

  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  assign level4[2]              = level3[3];

  assign {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);

  assign sum   = level5[0];
  assign carry = level5[1];

endmodule
