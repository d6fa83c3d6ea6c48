// =============================================================================
// rve_pairing_match.sv : parallel scoring and best unused up peak
// =============================================================================

module rve_pairing_match #(
  parameter int PEAKS = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  input  logic             clear_used,
  input  logic [7:0]       gap_max,
  input  logic [3:0]       ratio_max,
  input  logic [4:0]       up_count,
  input  logic [7:0]       up_bin [PEAKS],
  input  logic [4:0]       up_msb [PEAKS],

  input  logic             down_valid,
  input  logic [7:0]       down_bin,
  input  logic [4:0]       down_msb,

  output logic             match_valid,
  output logic             match_pending,
  output logic [PEAKS-1:0] match_winner,
  output logic [7:0]       match_down_bin,
  output logic [4:0]       match_down_msb
);

  // ===========================================================================
  // Score units
  // ===========================================================================

  logic [7:0]       score [PEAKS];
  logic [PEAKS-1:0] acceptable;

  for (genvar unit = 0; unit < PEAKS; unit++) begin : g_unit
    logic [7:0] gap;
    logic [7:0] gap_size;
    logic [4:0] mismatch;

    assign gap      = down_bin - up_bin[unit];
    assign gap_size = gap[7] ? (8'd0 - gap) : gap;
    assign mismatch = (up_msb[unit] >= down_msb) ? (up_msb[unit] - down_msb)
                                                 : (down_msb - up_msb[unit]);

    assign score[unit]      = gap_size + 8'(mismatch);
    assign acceptable[unit] = (up_count > 5'(unit))
                            & (gap_size <= gap_max)
                            & (mismatch <= 5'(ratio_max));
  end

  // ===========================================================================
  // Score registers
  // ===========================================================================

  logic [7:0]       scored [PEAKS];
  logic [PEAKS-1:0] scored_acceptable;
  logic [7:0]       scored_down_bin;
  logic [4:0]       scored_down_msb;
  logic             scored_valid;
  logic             score_clock;

  rve_clock_gate u_score_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (advance & down_valid),
    .test_enable (1'b0),
    .gclk        (score_clock)
  );

  always_ff @(posedge score_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int unit = 0; unit < PEAKS; unit++) begin
        scored[unit] <= '0;
      end
      scored_acceptable <= '0;
      scored_down_bin   <= '0;
      scored_down_msb   <= '0;
    end else begin
      for (int unit = 0; unit < PEAKS; unit++) begin
        scored[unit] <= score[unit];
      end
      scored_acceptable <= acceptable;
      scored_down_bin   <= down_bin;
      scored_down_msb   <= down_msb;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scored_valid <= 1'b0;
    end else if (advance) begin
      scored_valid <= down_valid;
    end
  end

  // ===========================================================================
  // Pairwise ranking
  // ===========================================================================

  // ranked[a][b] (a < b) is set when up peak a beats up peak b, which on equal
  // scores is always the lower index. The ranking does not depend on which
  // peaks are used, so it is registered ahead of the selection loop.
  logic [PEAKS-1:0] ranked [PEAKS];
  logic [PEAKS-1:0] ranked_next [PEAKS];
  logic [PEAKS-1:0] rank_acceptable;
  logic [7:0]       rank_down_bin;
  logic [4:0]       rank_down_msb;
  logic             rank_valid;
  logic             rank_clock;

  always_comb begin
    for (int first = 0; first < PEAKS; first++) begin
      for (int second = 0; second < PEAKS; second++) begin
        ranked_next[first][second] = (first < second) && (scored[first] <= scored[second]);
      end
    end
  end

  rve_clock_gate u_rank_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (advance & scored_valid),
    .test_enable (1'b0),
    .gclk        (rank_clock)
  );

  always_ff @(posedge rank_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int first = 0; first < PEAKS; first++) begin
        ranked[first] <= '0;
      end
      rank_acceptable <= '0;
      rank_down_bin   <= '0;
      rank_down_msb   <= '0;
    end else begin
      for (int first = 0; first < PEAKS; first++) begin
        ranked[first] <= ranked_next[first];
      end
      rank_acceptable <= scored_acceptable;
      rank_down_bin   <= scored_down_bin;
      rank_down_msb   <= scored_down_msb;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rank_valid <= 1'b0;
    end else if (advance) begin
      rank_valid <= scored_valid;
    end
  end

  // ===========================================================================
  // Selection loop
  // ===========================================================================

  // The used mask closes a one-cycle loop: each down peak sees the up peaks
  // taken by every earlier down peak of the pair.
  logic [PEAKS-1:0] used;
  logic [PEAKS-1:0] candidate;
  logic [PEAKS-1:0] winner;
  logic             select;
  logic             used_clock;
  logic             match_clock;

  assign candidate = rank_acceptable & ~used & {PEAKS{rank_valid}};
  assign select    = advance & rank_valid;

  for (genvar first = 0; first < PEAKS; first++) begin : g_winner
    logic [PEAKS-1:0] beaten;

    for (genvar second = 0; second < PEAKS; second++) begin : g_rival
      if (second < first) begin : g_lower
        assign beaten[second] = ~candidate[second] | ~ranked[second][first];
      end else if (second > first) begin : g_higher
        assign beaten[second] = ~candidate[second] | ranked[first][second];
      end else begin : g_self
        assign beaten[second] = candidate[first];
      end
    end

    assign winner[first] = &beaten;
  end

  rve_clock_gate u_used_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (clear_used | select),
    .test_enable (1'b0),
    .gclk        (used_clock)
  );

  always_ff @(posedge used_clock or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
    end else if (clear_used) begin
      used <= '0;
    end else begin
      used <= used | winner;
    end
  end

  rve_clock_gate u_match_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (select),
    .test_enable (1'b0),
    .gclk        (match_clock)
  );

  always_ff @(posedge match_clock or negedge rst_n) begin
    if (!rst_n) begin
      match_winner   <= '0;
      match_down_bin <= '0;
      match_down_msb <= '0;
    end else begin
      match_winner   <= winner;
      match_down_bin <= rank_down_bin;
      match_down_msb <= rank_down_msb;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else if (advance) begin
      match_valid <= rank_valid & (|candidate);
    end
  end

  assign match_pending = down_valid | scored_valid | rank_valid | match_valid;

endmodule
