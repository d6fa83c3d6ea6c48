// =============================================================================
// rve_cfar_compress.sv : carry-save row, three words to two
// =============================================================================

module rve_cfar_compress #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // sum + carry equals a + b + c modulo 2^WIDTH
  logic [WIDTH-2:0] majority;

  assign sum      = a ^ b ^ c;
  assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0])
                  | (a[WIDTH-2:0] & c[WIDTH-2:0])
                  | (b[WIDTH-2:0] & c[WIDTH-2:0]);
  assign carry    = {majority, 1'b0};

endmodule
