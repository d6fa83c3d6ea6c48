// =============================================================================
// rve_booth_encode.sv : radix-4 Booth digits of a signed multiplier
// =============================================================================

module rve_booth_encode #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]   value,
  output logic [WIDTH/2-1:0] one,
  output logic [WIDTH/2-1:0] two,
  output logic [WIDTH/2-1:0] negative
);

  logic [WIDTH:0] padded;

  assign padded = {value, 1'b0};

  for (genvar digit = 0; digit < WIDTH / 2; digit++) begin : g_digit
    logic [2:0] bits;

    assign bits            = padded[2*digit+2:2*digit];
    assign one[digit]      = bits[1] ^ bits[0];
    assign two[digit]      = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    assign negative[digit] = bits[2];
  end

endmodule
