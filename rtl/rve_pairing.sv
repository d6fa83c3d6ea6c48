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

  typedef enum logic [2:0] {
    IDLE      = 3'd0,
    EXAMINE   = 3'd1,
    LOAD      = 3'd2,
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
  logic       load_done;
  logic [4:0] down_left;
  logic       match_pending;
  logic       chosen_valid;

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
            state <= LOAD;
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

        LOAD: begin
          if (load_done) begin
            state <= SCORE;
          end
        end

        SCORE: begin
          if (!match_pending && !chosen_valid && (down_left == 5'd0)) begin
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
  // Peak loading
  // ===========================================================================

  // The up list and then the down list are read LANES entries per cycle, one
  // list multiplexer per lane. The lists sit in the CFAR, so the multiplexer
  // output is registered before the highest set bit is encoded. Each lane's
  // select is registered a cycle ahead, and an entry past the list's count
  // selects nothing and loads zero.
  localparam int LANES  = 4;
  localparam int GROUPS = (PEAKS + LANES - 1) / LANES;
  localparam int STEPS  = 2 * GROUPS;
  localparam int STEP_W = $clog2(STEPS + 1);

  logic [STEP_W-1:0] load_step;
  logic [STEP_W-1:0] next_step;
  logic              next_up;
  logic [STEP_W-1:0] next_group;
  logic [1:0]        next_index;
  logic [4:0]        next_count;
  logic              load_up;

  assign load_up    = pair_start;
  assign load_done  = (load_step == STEP_W'(STEPS));
  assign next_step  = (state == LOAD) ? load_step + STEP_W'(1) : '0;
  assign next_up    = (next_step < STEP_W'(GROUPS));
  assign next_group = next_up ? next_step : next_step - STEP_W'(GROUPS);
  assign next_index = next_up ? up_index : taken_index;
  assign next_count = list_count[next_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_step <= '0;
    end else begin
      load_step <= next_step;
    end
  end

  // Select of each lane, by group and list
  logic [3*GROUPS-1:0] lane_select [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_select[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int group = 0; group < GROUPS; group++) begin
          for (int index = 0; index < 3; index++) begin
            lane_select[lane][3*group+index] <= (next_group == STEP_W'(group))
                                              & (next_index == 2'(index))
                                              & (next_count > 5'(LANES * group + lane));
          end
        end
      end
    end
  end

  // Lane registers and the groups they are written to
  logic [39:0]       lane_peak [LANES];
  logic [GROUPS-1:0] write_up;
  logic [GROUPS-1:0] write_down;
  logic              lane_clock;

  rve_clock_gate u_lane_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (state == LOAD),
    .test_enable (1'b0),
    .gclk        (lane_clock)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [39:0] peak;

    always_comb begin
      peak = '0;
      for (int group = 0; group < GROUPS; group++) begin
        if (LANES * group + lane < PEAKS) begin
          for (int index = 0; index < 3; index++) begin
            peak = peak | ({40{lane_select[lane][3*group+index]}}
                           & list_peaks[index][40*(LANES*group+lane) +: 40]);
          end
        end
      end
    end

    always_ff @(posedge lane_clock or negedge rst_n) begin
      if (!rst_n) begin
        lane_peak[lane] <= '0;
      end else begin
        lane_peak[lane] <= peak;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_up   <= '0;
      write_down <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        write_up[group]   <= (state == LOAD) & (load_step == STEP_W'(group));
        write_down[group] <= (state == LOAD) & (load_step == STEP_W'(GROUPS + group));
      end
    end
  end

  logic [7:0] lane_bin [LANES];
  logic [4:0] lane_msb [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_encode
    assign lane_bin[lane] = lane_peak[lane][39:32];
    assign lane_msb[lane] = msb_index(lane_peak[lane][31:0]);
  end

  // ===========================================================================
  // Peak registers
  // ===========================================================================

  logic [7:0] up_bin [PEAKS];
  logic [4:0] up_msb [PEAKS];

  for (genvar group = 0; group < GROUPS; group++) begin : g_up
    logic up_clock;

    rve_clock_gate u_up_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (write_up[group]),
      .test_enable (1'b0),
      .gclk        (up_clock)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_entry
      localparam int ENTRY = LANES * group + lane;

      if (ENTRY < PEAKS) begin : g_used
        logic [7:0] bin;
        logic [4:0] msb;

        always_ff @(posedge up_clock or negedge rst_n) begin
          if (!rst_n) begin
            bin <= '0;
            msb <= '0;
          end else begin
            bin <= lane_bin[lane];
            msb <= lane_msb[lane];
          end
        end

        assign up_bin[ENTRY] = bin;
        assign up_msb[ENTRY] = msb;
      end
    end
  end

  // The pair's slot values are held from its start, which is safe because a
  // slot is never reloaded while a chirp in flight uses it.
  logic [4:0] up_count;
  logic [7:0] pair_gap_max;
  logic [3:0] pair_ratio_max;
  logic [2:0] pair_set;
  logic [7:0] pair_sequence;
  logic       pair_clock;

  rve_clock_gate u_pair_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (load_up),
    .test_enable (1'b0),
    .gclk        (pair_clock)
  );

  always_ff @(posedge pair_clock or negedge rst_n) begin
    if (!rst_n) begin
      up_count       <= '0;
      pair_gap_max   <= '0;
      pair_ratio_max <= '0;
      pair_set       <= '0;
      pair_sequence  <= '0;
    end else begin
      up_count       <= list_count[up_index];
      pair_gap_max   <= gap_max[pair_slot];
      pair_ratio_max <= ratio_max[pair_slot];
      pair_set       <= set_number[pair_slot];
      pair_sequence  <= up_sequence;
    end
  end

  // The down list shifts towards entry 0, one peak per scored cycle.
  logic [7:0] down_bin [PEAKS];
  logic [4:0] down_msb [PEAKS];
  logic       down_valid;
  logic       down_shift;

  assign down_valid = (state == SCORE) & (down_left != 5'd0);
  assign down_shift = down_valid & advance;

  for (genvar group = 0; group < GROUPS; group++) begin : g_down
    logic down_clock;

    rve_clock_gate u_down_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (write_down[group] | down_shift),
      .test_enable (1'b0),
      .gclk        (down_clock)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_entry
      localparam int ENTRY = LANES * group + lane;

      if (ENTRY < PEAKS) begin : g_used
        logic [7:0] bin;
        logic [4:0] msb;
        logic [7:0] next_bin;
        logic [4:0] next_msb;

        if (ENTRY < PEAKS - 1) begin : g_shift
          assign next_bin = down_bin[ENTRY+1];
          assign next_msb = down_msb[ENTRY+1];
        end else begin : g_last
          assign next_bin = '0;
          assign next_msb = '0;
        end

        always_ff @(posedge down_clock or negedge rst_n) begin
          if (!rst_n) begin
            bin <= '0;
            msb <= '0;
          end else if (write_down[group]) begin
            bin <= lane_bin[lane];
            msb <= lane_msb[lane];
          end else begin
            bin <= next_bin;
            msb <= next_msb;
          end
        end

        assign down_bin[ENTRY] = bin;
        assign down_msb[ENTRY] = msb;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      down_left <= 5'd0;
    end else if (load_up) begin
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
    .clear_used     (load_up),
    .gap_max        (pair_gap_max),
    .ratio_max      (pair_ratio_max),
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
  logic        chosen_clock;
  logic [7:0]  chosen_up_bin;
  logic [4:0]  chosen_up_msb;
  logic [7:0]  chosen_down_bin;
  logic [4:0]  chosen_down_msb;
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

  // The chosen pair is registered before the record fields are formed
  rve_clock_gate u_chosen_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (advance & match_valid),
    .test_enable (1'b0),
    .gclk        (chosen_clock)
  );

  always_ff @(posedge chosen_clock or negedge rst_n) begin
    if (!rst_n) begin
      chosen_up_bin   <= '0;
      chosen_up_msb   <= '0;
      chosen_down_bin <= '0;
      chosen_down_msb <= '0;
    end else begin
      chosen_up_bin   <= winner_bin;
      chosen_up_msb   <= winner_msb;
      chosen_down_bin <= match_down_bin;
      chosen_down_msb <= match_down_msb;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
    end else if (advance) begin
      chosen_valid <= match_valid;
    end
  end

  assign gap      = chosen_down_bin - chosen_up_bin;
  assign gap_size = gap[7] ? (8'd0 - gap) : gap;
  assign mismatch = (chosen_up_msb >= chosen_down_msb) ? (chosen_up_msb - chosen_down_msb)
                                                       : (chosen_down_msb - chosen_up_msb);
  assign score    = gap_size + 8'(mismatch);
  assign range2   = {chosen_up_bin, 1'b0} + {gap[7], gap};

  assign record_set      = pair_set;
  assign record_sequence = pair_sequence;

  assign record       = {3'b000, record_set, record_sequence, range2, gap,
                         chosen_up_bin, chosen_down_bin, chosen_down_msb, mismatch[3:0], score};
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
  assign pending_load = advance & chosen_valid;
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
    end else if (state == FINISH) begin
      // The pipeline is empty in FINISH, so this load is the closing record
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
