// =============================================================================
// rve_cfar_carry.sv : carry out of a sum, as a binary tree
// =============================================================================

module rve_cfar_carry #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic             carry_out
);

  // Only the carry out is built, so a magnitude comparison (a + ~b) costs a
  // reduction tree instead of a full adder.

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  logic [WIDTH-1:0] group_generate [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];

  // Bit level, with the carry in absorbed by bit 0
  assign group_generate[0][0]  = (a[0] & b[0]) | ((a[0] ^ b[0]) & carry_in);
  assign group_propagate[0][0] = a[0] ^ b[0];

  for (genvar i = 1; i < WIDTH; i++) begin : g_bit
    assign group_generate[0][i]  = a[i] & b[i];
    assign group_propagate[0][i] = a[i] ^ b[i];
  end

  // Pairwise merge, node j of a level covering nodes 2j and 2j+1 below
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int BELOW = (WIDTH + (1 << level) - 1) >> level;
    localparam int NODES = (BELOW + 1) / 2;

    for (genvar j = 0; j < WIDTH; j++) begin : g_node
      if ((j < NODES) && (2*j + 1 < BELOW)) begin : g_merge
        assign group_generate[level+1][j]  = group_generate[level][2*j+1]
                                           | (group_propagate[level][2*j+1] & group_generate[level][2*j]);
        assign group_propagate[level+1][j] = group_propagate[level][2*j+1] & group_propagate[level][2*j];
      end else if (j < NODES) begin : g_pass
        assign group_generate[level+1][j]  = group_generate[level][2*j];
        assign group_propagate[level+1][j] = group_propagate[level][2*j];
      end else begin : g_unused
        assign group_generate[level+1][j]  = 1'b0;
        assign group_propagate[level+1][j] = 1'b0;
      end
    end
  end

  assign carry_out = group_generate[LEVELS][0];

endmodule
