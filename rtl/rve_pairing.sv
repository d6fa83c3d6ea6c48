// =============================================================================
// rve_pairing.sv : up/down peak pairing and point record assembly
// =============================================================================

module rve_pairing #(
  parameter int PEAKS = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [7:0]            gap_max [2],
  input  logic [3:0]            ratio_max [2],
  input  logic [2:0]            set_number [2],

  input  logic                  list_ready,
  input  logic [1:0]            list_index,
  output logic                  list_take,
  output logic [2:0]            list_release,
  input  logic [PEAKS*40-1:0]   list_peaks [3],
  input  logic [4:0]            list_count [3],
  input  logic [10:0]           list_tag [3],

  output logic                  rec_valid,
  input  logic                  rec_ready,
  output logic [63:0]           rec_data,

  output logic                  pair_done,
  output logic                  pair_unpaired,
  output logic                  pair_aborted
);

  localparam int LIST_W = PEAKS * 40;

  typedef enum logic [2:0] {
    IDLE      = 3'd0,
    EXAMINE   = 3'd1,
    LOAD_DOWN = 3'd2,
    SCORE     = 3'd3,
    FINISH    = 3'd4,
    WAIT_LAST = 3'd5
  } state_t;

  function automatic logic [4:0] msb_index(input logic [31:0] value);
    msb_index = 5'd0;
    for (int position = 1; position < 32; position++) begin
      if (value[position]) begin
        msb_index = 5'(position);
      end
    end
  endfunction

  function automatic logic [2:0] one_hot(input logic [1:0] index);
    one_hot = 3'b001 << index;
  endfunction

  // ===========================================================================
  // List intake
  // ===========================================================================

  state_t     state;
  logic       held;
  logic [1:0] up_index;
  logic [1:0] taken_index;
  logic       advance;

  logic [7:0] up_sequence;
  logic       up_cut;
  logic       pair_slot;
  logic       taken_down;
  logic       taken_cut;
  logic       same_pair;
  logic       pair_start;

  assign list_take = (state == IDLE) & list_ready;

  assign up_sequence = list_tag[up_index][10:3];
  assign up_cut      = list_tag[up_index][2];
  assign pair_slot   = list_tag[up_index][1];
  assign taken_down  = list_tag[taken_index][0];
  assign taken_cut   = list_tag[taken_index][2];
  assign same_pair   = (list_tag[taken_index][10:3] == up_sequence);
  assign pair_start  = (state == EXAMINE) & held & taken_down & same_pair
                     & ~taken_cut & ~up_cut;

  logic       last_transfer;
  logic [4:0] down_left;
  logic       match_pending;

  assign last_transfer = (state == WAIT_LAST) & rec_valid & rec_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      held          <= 1'b0;
      up_index      <= 2'd0;
      taken_index    <= 2'd0;
      list_release  <= 3'b000;
      pair_done     <= 1'b0;
      pair_unpaired <= 1'b0;
      pair_aborted  <= 1'b0;
    end else begin
      list_release  <= 3'b000;
      pair_done     <= 1'b0;
      pair_unpaired <= 1'b0;
      pair_aborted  <= 1'b0;

      case (state)
        IDLE: begin
          if (list_ready) begin
            taken_index <= list_index;
            state      <= EXAMINE;
          end
        end

        // A down list with no up list of its own is freed silently: its up
        // list was taken back or left unpaired and is already counted.
        EXAMINE: begin
          state <= IDLE;
          if (pair_start) begin
            state <= LOAD_DOWN;
          end else if (held && taken_down && same_pair) begin
            list_release  <= one_hot(up_index) | one_hot(taken_index);
            pair_aborted  <= 1'b1;
            held          <= 1'b0;
          end else if (held && taken_down) begin
            list_release  <= one_hot(up_index) | one_hot(taken_index);
            pair_unpaired <= 1'b1;
            held          <= 1'b0;
          end else if (taken_down) begin
            list_release  <= one_hot(taken_index);
          end else begin
            if (held) begin
              pair_unpaired <= 1'b1;
            end
            if (taken_cut) begin
              list_release <= (held ? one_hot(up_index) : 3'b000) | one_hot(taken_index);
              pair_aborted <= 1'b1;
              held         <= 1'b0;
            end else begin
              list_release <= held ? one_hot(up_index) : 3'b000;
              held         <= 1'b1;
              up_index     <= taken_index;
            end
          end
        end

        LOAD_DOWN: begin
          state <= SCORE;
        end

        SCORE: begin
          if (!match_pending && (down_left == 5'd0)) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          if (advance) begin
            state <= WAIT_LAST;
          end
        end

        WAIT_LAST: begin
          if (last_transfer) begin
            list_release <= one_hot(up_index) | one_hot(taken_index);
            pair_done    <= 1'b1;
            held         <= 1'b0;
            state        <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ===========================================================================
  // Peak registers
  // ===========================================================================

  // One list multiplexer serves both loads: the up list in the examine cycle
  // and the down list in the next.
  logic [LIST_W-1:0] load_peaks;
  logic [1:0]        load_index;
  logic [7:0]        load_bin [PEAKS];
  logic [4:0]        load_msb [PEAKS];
  logic              load_up;
  logic              load_down;

  assign load_index = (state == LOAD_DOWN) ? taken_index : up_index;
  assign load_peaks = list_peaks[load_index];
  assign load_up    = pair_start;
  assign load_down  = (state == LOAD_DOWN);

  for (genvar entry = 0; entry < PEAKS; entry++) begin : g_load
    assign load_bin[entry] = load_peaks[40*entry+32 +: 8];
    assign load_msb[entry] = msb_index(load_peaks[40*entry +: 32]);
  end

  logic [7:0] up_bin [PEAKS];
  logic [4:0] up_msb [PEAKS];
  logic [4:0] up_count;
  logic       up_clock;

  rve_clock_gate u_up_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (load_up),
    .test_enable (1'b0),
    .gclk        (up_clock)
  );

  always_ff @(posedge up_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < PEAKS; entry++) begin
        up_bin[entry] <= '0;
        up_msb[entry] <= '0;
      end
      up_count <= '0;
    end else begin
      for (int entry = 0; entry < PEAKS; entry++) begin
        up_bin[entry] <= load_bin[entry];
        up_msb[entry] <= load_msb[entry];
      end
      up_count <= list_count[up_index];
    end
  end

  // The down list shifts towards entry 0, one peak per scored cycle.
  logic [7:0] down_bin [PEAKS];
  logic [4:0] down_msb [PEAKS];
  logic       down_valid;
  logic       down_shift;
  logic       down_clock;

  assign down_valid = (state == SCORE) & (down_left != 5'd0);
  assign down_shift = down_valid & advance;

  rve_clock_gate u_down_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (load_down | down_shift),
    .test_enable (1'b0),
    .gclk        (down_clock)
  );

  always_ff @(posedge down_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < PEAKS; entry++) begin
        down_bin[entry] <= '0;
        down_msb[entry] <= '0;
      end
    end else if (load_down) begin
      for (int entry = 0; entry < PEAKS; entry++) begin
        down_bin[entry] <= load_bin[entry];
        down_msb[entry] <= load_msb[entry];
      end
    end else begin
      for (int entry = 0; entry < PEAKS - 1; entry++) begin
        down_bin[entry] <= down_bin[entry + 1];
        down_msb[entry] <= down_msb[entry + 1];
      end
      down_bin[PEAKS-1] <= '0;
      down_msb[PEAKS-1] <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      down_left <= 5'd0;
    end else if (load_down) begin
      down_left <= list_count[taken_index];
    end else if (down_shift) begin
      down_left <= down_left - 5'd1;
    end
  end

  // ===========================================================================
  // Scoring and selection
  // ===========================================================================

  logic             match_valid;
  logic [PEAKS-1:0] match_winner;
  logic [7:0]       match_down_bin;
  logic [4:0]       match_down_msb;

  rve_pairing_match #(
    .PEAKS (PEAKS)
  ) u_match (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .clear_used     (load_down),
    .gap_max        (gap_max[pair_slot]),
    .ratio_max      (ratio_max[pair_slot]),
    .up_count       (up_count),
    .up_bin         (up_bin),
    .up_msb         (up_msb),
    .down_valid     (down_valid),
    .down_bin       (down_bin[0]),
    .down_msb       (down_msb[0]),
    .match_valid    (match_valid),
    .match_pending  (match_pending),
    .match_winner   (match_winner),
    .match_down_bin (match_down_bin),
    .match_down_msb (match_down_msb)
  );

  // ===========================================================================
  // Record assembly
  // ===========================================================================

  logic [7:0]  winner_bin;
  logic [4:0]  winner_msb;
  logic [7:0]  gap;
  logic [7:0]  gap_size;
  logic [4:0]  mismatch;
  logic [8:0]  range2;
  logic [7:0]  score;
  logic [2:0]  record_set;
  logic [7:0]  record_sequence;
  logic [63:0] record;
  logic [63:0] empty_record;

  always_comb begin
    winner_bin = '0;
    winner_msb = '0;
    for (int entry = 0; entry < PEAKS; entry++) begin
      winner_bin = winner_bin | ({8{match_winner[entry]}} & up_bin[entry]);
      winner_msb = winner_msb | ({5{match_winner[entry]}} & up_msb[entry]);
    end
  end

  assign gap      = match_down_bin - winner_bin;
  assign gap_size = gap[7] ? (8'd0 - gap) : gap;
  assign mismatch = (winner_msb >= match_down_msb) ? (winner_msb - match_down_msb)
                                                   : (match_down_msb - winner_msb);
  assign score    = gap_size + 8'(mismatch);
  assign range2   = {winner_bin, 1'b0} + {gap[7], gap};

  assign record_set      = set_number[pair_slot];
  assign record_sequence = up_sequence;

  assign record       = {3'b000, record_set, record_sequence, range2, gap,
                         winner_bin, match_down_bin, match_down_msb, mismatch[3:0], score};
  assign empty_record = {3'b110, record_set, record_sequence, 50'd0};

  // ===========================================================================
  // Record output
  // ===========================================================================

  // Each record waits in the pending register until the next one arrives,
  // because only then is it known not to be the last of its pair.
  logic [63:0] pending;
  logic        pending_valid;
  logic        pending_clock;
  logic        pending_load;
  logic        output_load;
  logic        finish_load;
  logic        output_clock;

  assign advance      = ~rec_valid | rec_ready;
  assign pending_load = advance & match_valid;
  assign finish_load  = advance & (state == FINISH);
  assign output_load  = (pending_load & pending_valid) | finish_load;

  rve_clock_gate u_pending_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (pending_load),
    .test_enable (1'b0),
    .gclk        (pending_clock)
  );

  always_ff @(posedge pending_clock or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= record;
    end
  end

  rve_clock_gate u_output_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (output_load),
    .test_enable (1'b0),
    .gclk        (output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      rec_data <= '0;
    end else if (finish_load) begin
      rec_data <= pending_valid ? {1'b1, pending[62:0]} : empty_record;
    end else begin
      rec_data <= pending;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      rec_valid     <= 1'b0;
    end else begin
      if (pending_load) begin
        pending_valid <= 1'b1;
      end else if (finish_load) begin
        pending_valid <= 1'b0;
      end

      if (output_load) begin
        rec_valid <= 1'b1;
      end else if (rec_ready) begin
        rec_valid <= 1'b0;
      end
    end
  end

endmodule
