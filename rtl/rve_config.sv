// =============================================================================
// rve_config.sv : configuration slots and status counters, core side
// =============================================================================

module rve_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        keep_rst_n,

  input  logic        request,
  input  logic [86:0] held,
  output logic        acknowledge,
  output logic        reload,
  output logic        ready,
  output logic        current_slot,

  output logic [31:0] start_phase [2],
  output logic [31:0] phase_step [2],
  output logic [7:0]  cfar_scale [2],
  output logic [7:0]  gap_max [2],
  output logic [3:0]  ratio_max [2],
  output logic [2:0]  set_number [2],

  input  logic        chirp_acquire,
  input  logic        chirp_acquire_slot,
  input  logic [2:0]  list_free,
  input  logic [2:0]  list_free_slot,

  input  logic        event_zero_fill,
  input  logic        event_chirp,
  input  logic        event_pair,
  input  logic        event_dropped,
  input  logic        event_unpaired,
  input  logic        event_aborted,
  input  logic        event_stream_aborted,

  input  logic        status_request,
  output logic        status_acknowledge,
  output logic [79:0] status
);

  // ===========================================================================
  // Configuration handshake
  // ===========================================================================

  logic        request_sync;
  logic        target_slot;
  logic        target_free;
  logic        target_acquired;
  logic        load;
  logic [3:0]  use_count [2];

  rve_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // A set loads only into the slot that is not current, and only once every
  // chirp that took that slot has freed its peak list. An acquire of that slot
  // in the same cycle (a late cfg_slot sample) also holds the load off.
  assign target_slot     = ~current_slot;
  assign target_free     = (use_count[target_slot] == 4'd0);
  assign target_acquired = chirp_acquire & (chirp_acquire_slot == target_slot);
  assign load            = request_sync & ~acknowledge & target_free & ~target_acquired;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge  <= 1'b0;
      ready        <= 1'b0;
      reload       <= 1'b0;
      current_slot <= 1'b0;
    end else begin
      if (load) begin
        acknowledge  <= 1'b1;
        current_slot <= target_slot;
      end else if (!request_sync) begin
        acknowledge  <= 1'b0;
      end
      ready  <= ready | load;
      reload <= ~(ready | load);
    end
  end

  // ===========================================================================
  // Slot use counts
  // ===========================================================================

  for (genvar slot = 0; slot < 2; slot++) begin : g_use
    logic       acquire_here;
    logic [1:0] free_here;

    assign acquire_here = chirp_acquire & (chirp_acquire_slot == slot[0]);
    assign free_here    = 2'(list_free[0] & (list_free_slot[0] == slot[0]))
                        + 2'(list_free[1] & (list_free_slot[1] == slot[0]))
                        + 2'(list_free[2] & (list_free_slot[2] == slot[0]));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        use_count[slot] <= 4'd0;
      end else begin
        use_count[slot] <= use_count[slot] + 4'(acquire_here) - 4'(free_here);
      end
    end
  end

  // ===========================================================================
  // Slot registers
  // ===========================================================================

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic        slot_clock;
    logic [86:0] value;

    rve_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (load & (target_slot == slot[0])),
      .test_enable (1'b0),
      .gclk        (slot_clock)
    );

    always_ff @(posedge slot_clock or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= held;
      end
    end

    assign start_phase[slot] = value[31:0];
    assign phase_step[slot]  = value[63:32];
    assign cfar_scale[slot]  = value[71:64];
    assign gap_max[slot]     = value[79:72];
    assign ratio_max[slot]   = value[83:80];
    assign set_number[slot]  = value[86:84];
  end

  // ===========================================================================
  // Event counters
  // ===========================================================================

  // CHIRPS, PAIRS, DROPPED, ABORTED, ZERO_FILL
  logic [1:0]  increment [5];
  logic [15:0] counter [5];

  assign increment[0] = 2'(event_chirp);
  // A pair whose last record the point FIFO drops after a fabric reset ends in
  // the same cycle as its pair_done, and counts as aborted only.
  assign increment[1] = 2'(event_pair & ~event_stream_aborted);
  assign increment[2] = 2'(event_dropped) + 2'(event_unpaired);
  assign increment[3] = 2'(event_aborted) + 2'(event_stream_aborted);
  assign increment[4] = 2'(event_zero_fill);

  for (genvar index = 0; index < 5; index++) begin : g_counter
    logic        counter_clock;
    logic [15:0] count;

    rve_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (increment[index] != 2'd0),
      .test_enable (1'b0),
      .gclk        (counter_clock)
    );

    always_ff @(posedge counter_clock or negedge rst_n) begin
      if (!rst_n) begin
        count <= 16'd0;
      end else begin
        count <= count + 16'(increment[index]);
      end
    end

    assign counter[index] = count;
  end

  // ===========================================================================
  // Status snapshot
  // ===========================================================================

  // Only keep_rst_n clears the snapshot and its handshake, so the fabric goes
  // on copying the last snapshot through a core reset. The acknowledge rises
  // a cycle after the snapshot and only out of reset, because a snapshot taken
  // as a core reset clears the counters can hold old and cleared bits.
  logic status_request_sync;
  logic snapshot;
  logic snapshot_loaded;
  logic status_clock;

  rve_sync u_status_sync (
    .clk   (clk),
    .rst_n (keep_rst_n),
    .d     (status_request),
    .q     (status_request_sync)
  );

  assign snapshot = rst_n & status_request_sync & ~status_acknowledge & ~snapshot_loaded;

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      snapshot_loaded    <= 1'b0;
      status_acknowledge <= 1'b0;
    end else begin
      snapshot_loaded    <= snapshot;
      status_acknowledge <= (rst_n & snapshot_loaded) | (status_acknowledge & status_request_sync);
    end
  end

  // The gate is open while its reset is low, so it takes the power-on reset
  // and not the core reset.
  rve_clock_gate u_status_gate (
    .clk         (clk),
    .rst_n       (keep_rst_n),
    .enable      (snapshot),
    .test_enable (1'b0),
    .gclk        (status_clock)
  );

  always_ff @(posedge status_clock or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      status <= '0;
    end else begin
      status <= {counter[4], counter[3], counter[2], counter[1], counter[0]};
    end
  end

endmodule
