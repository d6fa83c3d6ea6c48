// =============================================================================
// rve_cfar.sv : cell-averaging CFAR with three sorted peak lists
// =============================================================================

module rve_cfar #(
  parameter int PEAKS = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [7:0]            cfar_scale [2],

  input  logic                  spec_ready,
  input  logic [10:0]           spec_tag,
  output logic                  spec_read,
  output logic [7:0]            spec_read_addr,
  input  logic [31:0]           spec_read_data,
  output logic                  spec_release,

  output logic                  list_ready,
  output logic [1:0]            list_index,
  input  logic                  list_take,
  input  logic [2:0]            list_release,
  output logic [PEAKS*40-1:0]   list_peaks [3],
  output logic [4:0]            list_count [3],
  output logic [10:0]           list_tag [3],
  output logic [2:0]            list_free,
  output logic [2:0]            list_free_slot,

  output logic                  chirp_done,
  output logic                  pair_dropped
);

  localparam int LIST_W = PEAKS * 40;

  typedef enum logic [1:0] {
    LIST_FREE   = 2'd0,
    LIST_FILL   = 2'd1,
    LIST_QUEUED = 2'd2,
    LIST_TAKEN  = 2'd3
  } list_state_t;

  // ===========================================================================
  // List selection at chirp start
  // ===========================================================================

  list_state_t list_state [3];
  logic [1:0]  queue [3];
  logic [1:0]  queue_count;
  logic        busy;
  logic [2:0]  releasing;
  logic [2:0]  free_mask;
  logic        any_free;
  logic        taking;
  logic [1:0]  free_index;
  logic        start;
  logic        started;
  logic        spec_waiting;
  logic        take_back;
  logic [1:0]  start_index;
  logic [1:0]  active;
  logic [4:0]  count;
  logic [7:0]  scale;

  // A start must not wait, because the power unit cannot hold the next frame
  // and the bank is released a fixed 259 cycles after the start. A list that
  // pairing releases in this cycle is therefore free for a start.
  for (genvar index = 0; index < 3; index++) begin : g_free
    assign releasing[index] = list_release[index] & (list_state[index] == LIST_TAKEN);
    assign free_mask[index] = (list_state[index] == LIST_FREE) | releasing[index];
  end

  assign any_free   = |free_mask;
  assign free_index = free_mask[0] ? 2'd0 : (free_mask[1] ? 2'd1 : 2'd2);
  assign taking     = list_take & list_ready;

  // A take-back waits out a take, which claims the same list. With the CFAR
  // idle this does not occur, because pairing takes each list as it
  // completes unless it holds two. The spectrum is seen ready one cycle late,
  // through a local flop, because the power unit sits by its banks at the
  // far edge.
  assign start       = ~busy & spec_waiting & (any_free | (list_ready & ~taking));
  assign take_back   = start & ~any_free;
  assign start_index = any_free ? free_index : queue[0];

  // ===========================================================================
  // Spectrum read
  // ===========================================================================

  logic       read_delay;
  logic       data_valid;
  logic [1:0] last_delay;
  logic       settling;
  logic       finishing;
  logic       detect;
  logic       detect_last;
  logic [31:0] detect_power;
  logic [7:0]  detect_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      spec_read      <= 1'b0;
      spec_read_addr <= 8'd0;
      read_delay     <= 1'b0;
      data_valid     <= 1'b0;
      last_delay     <= 2'b00;
      spec_release   <= 1'b0;
      settling       <= 1'b0;
      finishing      <= 1'b0;
      active         <= 2'd0;
      scale          <= 8'd0;
      spec_waiting   <= 1'b0;
      started        <= 1'b0;
    end else begin
      spec_waiting <= spec_ready;
      started      <= start;

      // The list and scale are only used while busy, so they follow the
      // candidates until the start instead of loading on it.
      if (!busy) begin
        active <= start_index;
        scale  <= cfar_scale[spec_tag[1]];
      end

      if (start) begin
        busy <= 1'b1;
      end else if (finishing) begin
        busy <= 1'b0;
      end

      if (start) begin
        spec_read <= 1'b1;
      end else if (spec_read_addr == 8'd255) begin
        spec_read <= 1'b0;
      end
      if (spec_read) begin
        spec_read_addr <= spec_read_addr + 8'd1;
      end

      read_delay   <= spec_read;
      data_valid   <= read_delay;
      last_delay   <= {last_delay[0], spec_read & (spec_read_addr == 8'd255)};
      spec_release <= last_delay[1];
      settling     <= detect_last;
      finishing    <= settling;
    end
  end

  // ===========================================================================
  // Detection pipeline
  // ===========================================================================

  rve_cfar_detector u_detector (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (started),
    .scale        (scale),
    .data_valid   (data_valid),
    .data         (spec_read_data),
    .detect       (detect),
    .detect_last  (detect_last),
    .detect_power (detect_power),
    .detect_bin   (detect_bin)
  );

  // ===========================================================================
  // Sorted insertion into the working list
  // ===========================================================================

  // The chirp is sorted in a working list and copied to its peak list when it
  // completes, so the three lists need no read multiplexer. An insertion takes
  // two cycles, the comparison and then the shift. Two detections are never in
  // adjacent bins, so the shift is always done before the next comparison.
  logic [LIST_W-1:0] working;
  logic [LIST_W-1:0] inserted;
  logic [PEAKS-1:0]  stronger_next;
  logic [PEAKS-1:0]  stronger;
  logic [39:0]       candidate;
  logic              insert;
  logic              working_clock;
  logic              candidate_clock;

  // Entries past the count are empty, so the new peak beats them. An equal
  // power never beats a kept entry, which keeps ties in bin order.
  for (genvar entry = 0; entry < PEAKS; entry++) begin : g_entry
    logic above_entry;

    rve_cfar_carry #(.WIDTH(32)) u_above_entry (
      .a         (detect_power),
      .b         (~working[40*entry +: 32]),
      .carry_in  (1'b0),
      .carry_out (above_entry)
    );

    assign stronger_next[entry] = (count <= 5'(entry)) | above_entry;

    if (entry == 0) begin : g_head
      assign inserted[39:0] = stronger[0] ? candidate : working[39:0];
    end else begin : g_rest
      assign inserted[40*entry +: 40] =
        stronger[entry - 1] ? working[40*(entry - 1) +: 40]
                            : (stronger[entry] ? candidate : working[40*entry +: 40]);
    end
  end

  rve_clock_gate u_candidate_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (detect),
    .test_enable (1'b0),
    .gclk        (candidate_clock)
  );

  always_ff @(posedge candidate_clock or negedge rst_n) begin
    if (!rst_n) begin
      stronger  <= '0;
      candidate <= '0;
    end else begin
      stronger  <= stronger_next;
      candidate <= {detect_bin, detect_power};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert <= 1'b0;
    end else begin
      insert <= detect & stronger_next[PEAKS-1];
    end
  end

  rve_clock_gate u_working_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (insert),
    .test_enable (1'b0),
    .gclk        (working_clock)
  );

  always_ff @(posedge working_clock or negedge rst_n) begin
    if (!rst_n) begin
      working <= '0;
    end else begin
      working <= inserted;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 5'd0;
    end else if (start) begin
      count <= 5'd0;
    end else if (insert && (count != 5'(PEAKS))) begin
      count <= count + 5'd1;
    end
  end

  // ===========================================================================
  // Peak lists
  // ===========================================================================

  for (genvar index = 0; index < 3; index++) begin : g_list
    logic [LIST_W-1:0] stored_peaks;
    logic [10:0]       stored_tag;
    logic              peaks_clock;
    logic              tag_clock;

    rve_clock_gate u_peaks_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (finishing & (active == 2'(index))),
      .test_enable (1'b0),
      .gclk        (peaks_clock)
    );

    always_ff @(posedge peaks_clock or negedge rst_n) begin
      if (!rst_n) begin
        stored_peaks <= '0;
      end else begin
        stored_peaks <= working;
      end
    end

    rve_clock_gate u_tag_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (start & (start_index == 2'(index))),
      .test_enable (1'b0),
      .gclk        (tag_clock)
    );

    always_ff @(posedge tag_clock or negedge rst_n) begin
      if (!rst_n) begin
        stored_tag <= '0;
      end else begin
        stored_tag <= spec_tag;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        list_count[index] <= 5'd0;
      end else if (finishing && (active == 2'(index))) begin
        list_count[index] <= count;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        list_state[index] <= LIST_FREE;
      end else if (start && (start_index == 2'(index))) begin
        list_state[index] <= LIST_FILL;
      end else if (finishing && (active == 2'(index))) begin
        list_state[index] <= LIST_QUEUED;
      end else if (taking && (list_index == 2'(index))) begin
        list_state[index] <= LIST_TAKEN;
      end else if (releasing[index]) begin
        list_state[index] <= LIST_FREE;
      end
    end

    assign list_peaks[index] = stored_peaks;
    assign list_tag[index]   = stored_tag;
  end

  // ===========================================================================
  // Completion order
  // ===========================================================================

  logic       pop;
  logic [1:0] push_position;

  // A take-back removes the head, the same list pairing would take next.
  assign pop           = taking | take_back;
  assign push_position = queue_count - 2'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int position = 0; position < 3; position++) begin
        queue[position] <= 2'd0;
      end
      queue_count <= 2'd0;
    end else begin
      for (int position = 0; position < 3; position++) begin
        if (finishing && (push_position == 2'(position))) begin
          queue[position] <= active;
        end else if (pop && (position < 2)) begin
          queue[position] <= queue[position + 1];
        end
      end
      queue_count <= queue_count - 2'(pop) + 2'(finishing);
    end
  end

  assign list_ready = (queue_count != 2'd0);
  assign list_index = queue[0];

  // ===========================================================================
  // Events
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_free      <= 3'b000;
      list_free_slot <= 3'b000;
      chirp_done     <= 1'b0;
      pair_dropped   <= 1'b0;
    end else begin
      for (int index = 0; index < 3; index++) begin
        list_free[index]      <= releasing[index] | (take_back & (queue[0] == 2'(index)));
        list_free_slot[index] <= list_tag[index][1];
      end
      chirp_done   <= finishing;
      pair_dropped <= take_back & ~list_tag[queue[0]][0];
    end
  end

endmodule
