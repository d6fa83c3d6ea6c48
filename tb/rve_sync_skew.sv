// =============================================================================
// rve_sync_skew.sv : two-flop synchronizer with random one-cycle skew
// =============================================================================

// Trace switch for the testbench
package rve_sync_skew_trace;
  bit enabled = 1'b0;
endpackage

module rve_sync #(
  parameter int          WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;
  logic [WIDTH-1:0] held;

  // Settings and random state
  int unsigned percent;
  int unsigned seed;
  int unsigned state;
  string       name;
  string       trace_pattern;
  bit          traced;

  function automatic bit contains(input string text, input string pattern);
    if (pattern.len() == 0 || pattern.len() > text.len())
      return 1'b0;
    for (int i = 0; i + pattern.len() <= text.len(); i++)
      if (text.substr(i, i + pattern.len() - 1) == pattern)
        return 1'b1;
    return 1'b0;
  endfunction

  // Each instance hashes its own path into the seed, so that no two
  // synchronizers draw the same sequence.
  initial begin
    if (!$value$plusargs("skew_percent=%d", percent))
      percent = 50;
    if (!$value$plusargs("skew_seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("skew_trace=%s", trace_pattern))
      trace_pattern = "";
    name = $sformatf("%m");
    state = seed * 32'h9E37_79B9 + 32'h6A09_E667;
    for (int i = 0; i < name.len(); i++)
      state = (state ^ 32'(name[i])) * 32'h0100_0193;
    if (state == 0)
      state = 32'h1234_5678;
    traced = contains(name, trace_pattern);
  end

  function automatic int unsigned next_state(input int unsigned value);
    int unsigned x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // A bit that changes at d goes metastable with the given chance and
  // resolves to its old value, so it enters one cycle late. It is never held
  // twice in a row.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= RESET_VALUE;
      sync_stage2 <= RESET_VALUE;
      held <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        state = next_state(state);
        if (d[i] !== sync_stage1[i] && !held[i] && (state % 100) < percent) begin
          held[i] <= 1'b1;
          if (traced && rve_sync_skew_trace::enabled)
            $display("skew: %s bit %0d held at %0b for one cycle at %0.3f ns", name, i, sync_stage1[i],
                     $realtime);
        end else begin
          sync_stage1[i] <= d[i];
          held[i] <= 1'b0;
        end
      end
      sync_stage2 <= sync_stage1;
    end
  end

  assign q = sync_stage2;

endmodule
