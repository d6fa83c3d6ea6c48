// =============================================================================
// rve_prefix_compare.sv : unsigned greater-or-equal as a carry tree
// =============================================================================

module rve_prefix_compare #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             at_least
);

  // a >= b is the carry out of a + ~b + 1. Neighbouring groups are merged
  // pairwise, and an odd group at the top of a level passes up unchanged.

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  logic [WIDTH-1:0] node_generate [LEVELS+1];
  logic [WIDTH-1:0] node_propagate [LEVELS+1];

  // Bit 0 holds the carry in
  assign node_generate[0][0]  = a[0] | ~b[0];
  assign node_propagate[0][0] = a[0] | ~b[0];

  for (genvar i = 1; i < WIDTH; i++) begin : g_bit
    assign node_generate[0][i]  = a[i] & ~b[i];
    assign node_propagate[0][i] = a[i] | ~b[i];
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT   = (WIDTH + (1 << level) - 1) >> level;
    localparam int PARENTS = (COUNT + 1) / 2;
    for (genvar i = 0; i < PARENTS; i++) begin : g_node
      if (2 * i + 1 < COUNT) begin : g_merge
        assign node_generate[level+1][i]  = node_generate[level][2*i+1]
                                          | (node_propagate[level][2*i+1] & node_generate[level][2*i]);
        assign node_propagate[level+1][i] = node_propagate[level][2*i+1] & node_propagate[level][2*i];
      end else begin : g_pass
        assign node_generate[level+1][i]  = node_generate[level][2*i];
        assign node_propagate[level+1][i] = node_propagate[level][2*i];
      end
    end
  end

  assign at_least = node_generate[LEVELS][0];

endmodule
