// =============================================================================
// margilan_rve_tb.sv : self-checking top-level testbench
// =============================================================================

`timescale 1ns / 1ps

module margilan_rve_tb;

  // ===========================================================================
  // Limits and register map
  // ===========================================================================

  localparam int MAX_SAMPLES = 65536;
  localparam int MAX_EVENTS  = 4096;
  localparam int MAX_RECORDS = 16384;

  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_RATE     = 12'h004;
  localparam logic [11:0] ADDR_COUNTERS = 12'h040;
  localparam logic [31:0] ID_VALUE      = 32'h5256_4501;

  localparam real ADC_OUTPUT_NS   = 2.5;
  localparam real FAB_PERIOD_NS   = 12.5;
  localparam real MIN_PULSE_NS    = 5.0;
  localparam real SWITCH_LIMIT_NS = 160.0;
  localparam real SWITCH_GIVE_UP  = 1000.0;
  localparam real DRAIN_QUIET_NS  = 20000.0;
  localparam real TIME_TOLERANCE  = 0.002;

  localparam logic [7:0] KIND_WRITE       = 8'h01;
  localparam logic [7:0] KIND_WRITE_ERROR = 8'h02;
  localparam logic [7:0] KIND_READ        = 8'h03;
  localparam logic [7:0] KIND_RESET       = 8'h04;
  localparam logic [7:0] KIND_READY_LOW   = 8'h05;
  localparam logic [7:0] KIND_RATE        = 8'h06;
  localparam logic [7:0] KIND_END         = 8'h07;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic        clk_smp_f = 1'b0;
  logic        clk_smp_s = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_smp_n = 1'b1;
  logic        rst_fab_n = 1'b1;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  logic        adc_clk;
  logic [11:0] adc_beat_i = '0;
  logic [11:0] adc_beat_q = '0;
  logic [9:0]  adc_ref_i = '0;
  logic [9:0]  adc_ref_q = '0;
  logic        adc_chirp_start = 1'b0;
  logic        adc_chirp_down = 1'b0;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic [63:0] pt_data;
  logic        pt_valid;
  logic        pt_ready = 1'b1;

  // The block is the only slave, so the bus ready is its own.
  assign ahb_hready = ahb_hreadyout;

  margilan_rve dut (
    .clk_core        (clk_core),
    .clk_fab         (clk_fab),
    .rst_core_n      (rst_core_n),
    .rst_smp_n       (rst_smp_n),
    .rst_fab_n       (rst_fab_n),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .clk_smp_f       (clk_smp_f),
    .clk_smp_s       (clk_smp_s),
    .adc_clk         (adc_clk),
    .adc_beat_i      (adc_beat_i),
    .adc_beat_q      (adc_beat_q),
    .adc_ref_i       (adc_ref_i),
    .adc_ref_q       (adc_ref_q),
    .adc_chirp_start (adc_chirp_start),
    .adc_chirp_down  (adc_chirp_down),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .pt_data         (pt_data),
    .pt_valid        (pt_valid),
    .pt_ready        (pt_ready)
  );

  // ===========================================================================
  // Run state
  // ===========================================================================

  string test_name;
  string case_dir;
  bit    failed = 1'b0;
  bit    passed = 1'b0;
  bit    drops_allowed = 1'b0;
  bit    overflow_bounded = 1'b0;
  logic [31:0] overflow_lowest = 32'd1;
  bit    show_records = 1'b0;
  bit    setup_done = 1'b0;
  bit    pulse_check = 1'b0;
  bit    switch_pending = 1'b0;
  bit    switch_to_slow = 1'b0;
  bit    rate_slow = 1'b0;
  real   core_period = 7.143;
  real   smp_phase = 0.0;

  logic [47:0] samples  [MAX_SAMPLES];
  logic [95:0] events   [MAX_EVENTS];
  logic [64:0] records  [MAX_RECORDS];
  logic [32:0] counters [6];
  logic [32:0] run_word [2];
  int          sample_count;
  int          event_count;
  int          record_count;

  string counter_names [6] = '{"CHIRPS", "PAIRS", "DROPPED", "ABORTED", "ZERO_FILL", "OVERFLOW"};

  function automatic string choose(input bit condition, input string when_set, input string when_clear);
    if (condition)
      return when_set;
    return when_clear;
  endfunction

  task automatic fail(input string reason);
    if (!failed && !passed)
      $display("BENCH FAIL: %s (at %0.3f ns)", reason, $realtime);
    failed = 1'b1;
    $finish;
  endtask

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // Half periods are split on whole picoseconds so that 7.143 ns stays exact.
  function automatic real high_time(input real period);
    return real'($rtoi(period * 500.0)) / 1000.0;
  endfunction

  initial begin : core_clock
    real high_ns;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.143;
    high_ns = high_time(core_period);
    forever begin
      #(core_period - high_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  initial begin : fast_sample_clock
    forever begin
      #5.0 clk_smp_f = 1'b1;
      #5.0 clk_smp_f = 1'b0;
    end
  end

  initial begin : slow_sample_clock
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    if (!$value$plusargs("smp_phase_ns=%f", smp_phase))
      smp_phase = (name == "rate_switch_phase") ? 4.0 : 0.0;
    #(smp_phase);
    forever begin
      #10.0 clk_smp_s = 1'b1;
      #10.0 clk_smp_s = 1'b0;
    end
  end

  initial begin : fabric_clock
    forever begin
      #(FAB_PERIOD_NS / 2.0) clk_fab = 1'b1;
      #(FAB_PERIOD_NS / 2.0) clk_fab = 1'b0;
    end
  end

  task automatic fabric_cycle();
    @(posedge clk_fab);
    #1;
  endtask

  // ===========================================================================
  // Case files
  // ===========================================================================

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case_dir = {"tests/cases/", test_name, "/"};
    show_records = $test$plusargs("show_records");

    foreach (samples[i])
      samples[i] = '1;
    foreach (events[i])
      events[i] = '1;
    foreach (records[i])
      records[i] = {1'b1, 64'd0};
    foreach (counters[i])
      counters[i] = {1'b1, 32'd0};
    foreach (run_word[i])
      run_word[i] = {1'b1, 32'd0};

    if (!file_exists({case_dir, "samples.hex"}))
      fail({"missing ", case_dir, "samples.hex"});
    if (!file_exists({case_dir, "events.hex"}))
      fail({"missing ", case_dir, "events.hex"});
    if (!file_exists({case_dir, "records.hex"}))
      fail({"missing ", case_dir, "records.hex"});
    if (!file_exists({case_dir, "counters.hex"}))
      fail({"missing ", case_dir, "counters.hex"});

    $readmemh({case_dir, "samples.hex"}, samples);
    $readmemh({case_dir, "events.hex"}, events);
    $readmemh({case_dir, "records.hex"}, records);
    $readmemh({case_dir, "counters.hex"}, counters);
    if (file_exists({case_dir, "run.hex"}))
      $readmemh({case_dir, "run.hex"}, run_word);

    // Entries never written keep the marker bits set above the data width.
    sample_count = 0;
    while (sample_count < MAX_SAMPLES && samples[sample_count][47:46] == 2'b00)
      sample_count++;
    event_count = 0;
    while (event_count < MAX_EVENTS && events[event_count][63:56] != 8'hFF)
      event_count++;
    record_count = 0;
    while (record_count < MAX_RECORDS && !records[record_count][64])
      record_count++;
    foreach (counters[i])
      if (counters[i][32])
        fail($sformatf("counters.hex has fewer than six lines (%s missing)", counter_names[i]));
    // run.hex flags: pairs may be dropped (bit 0), OVERFLOW is a range (bit 1)
    // whose lower end is the second line, 1 where that line is missing
    drops_allowed = !run_word[0][32] && run_word[0][0];
    overflow_bounded = !run_word[0][32] && run_word[0][1];
    overflow_lowest = run_word[1][32] ? 32'd1 : run_word[1][31:0];

    if (event_count == 0)
      fail("events.hex holds no event");
    if (record_count > 0 && !records[record_count - 1][63])
      fail("records.hex does not end with a record flagged last");
    for (int i = 1; i < event_count; i++)
      if (events[i][95:64] < events[i - 1][95:64])
        fail($sformatf("event %0d goes back in sample index", i + 1));

    $display("run %s: %0d samples, %0d events, %0d records%s%s", test_name, sample_count,
             event_count, record_count, choose(drops_allowed, ", drops allowed", ""),
             choose(overflow_bounded, ", sample overflow bounded", ""));
  endtask

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  real watchdog_ns = 0.0;

  initial begin : watchdog
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
  end

  // ===========================================================================
  // Fabric reset window
  // ===========================================================================

  // Fabric edges seen with rst_fab_n high. The slave is still in reset at an
  // edge while fewer than two such edges came before it.
  int fabric_edges_released = 0;

  always @(posedge clk_fab) begin
    if (!rst_fab_n)
      fabric_edges_released <= 0;
    else if (fabric_edges_released < 1000)
      fabric_edges_released <= fabric_edges_released + 1;
  end

  function automatic bit fabric_in_reset();
    return !rst_fab_n || fabric_edges_released < 2;
  endfunction

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  typedef struct packed {
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] data;
    logic        expect_error;
    logic        check_data;
    logic        low_half_only;
    logic        probe;
    logic [31:0] event_number;
  } transfer_t;

  bit          ahb_data_phase = 1'b0;
  logic [31:0] ahb_read_data [$];

  function automatic bit listed_register(input logic [11:0] addr);
    case (addr)
      12'h000, 12'h004, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020,
      12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  function automatic bit writable_register(input logic [11:0] addr);
    return addr inside {12'h004, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020};
  endfunction

  task automatic ahb_drive_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr  = '0;
    ahb_hsize  = 3'd2;
  endtask

  // Transfers are pipelined back to back. After the first cycle of an ERROR
  // response the pending address phase is withdrawn and presented again.
  task automatic ahb_run(input transfer_t list [$]);
    int          next_issue;
    int          active;
    int          presented;
    int          waits;
    bit          error_cycle;
    bit          active_in_reset;
    bit          active_after_write;
    logic [31:0] expected;
    logic [31:0] got;
    string       what;

    next_issue = 0;
    active = -1;
    waits = 0;
    error_cycle = 1'b0;
    active_in_reset = 1'b0;
    active_after_write = 1'b0;

    while (next_issue < list.size() || active >= 0) begin

      // address phase
      if (!error_cycle && next_issue < list.size()) begin
        presented  = next_issue;
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = list[presented].write;
        ahb_haddr  = list[presented].addr;
        ahb_hsize  = list[presented].size;
      end else begin
        presented = -1;
        ahb_drive_idle();
      end

      // data phase
      if (active >= 0 && list[active].write)
        ahb_hwdata = list[active].data;
      ahb_data_phase = (active >= 0);

      @(posedge clk_fab);

      if (active >= 0) begin
        what = choose(list[active].write, "write", "read");
        what = $sformatf("event %0d, %s 0x%03h", list[active].event_number, what,
                         list[active].addr);
        if (list[active].probe)
          what = $sformatf("reset probe read of ID");

        if (!ahb_hreadyout) begin
          waits++;
          if (waits > 8)
            fail({what, ": more than eight wait states"});
          if (ahb_hresp) begin
            if (!list[active].expect_error)
              fail({what, ": ERROR response, OKAY expected"});
            error_cycle = 1'b1;
          end else if (error_cycle) begin
            fail({what, ": ERROR response not completed in its second cycle"});
          end
          #1;
          continue;
        end

        // completion
        if (list[active].expect_error) begin
          if (!ahb_hresp || !error_cycle || waits != 1)
            fail({what, ": two-cycle ERROR response expected"});
        end else begin
          if (ahb_hresp)
            fail({what, ": ERROR in a single cycle, two cycles are required"});
          if (active_in_reset && waits != 0)
            fail({what, ": wait state while the slave is in reset"});
          else if (active_after_write && writable_register(list[active].addr) && waits != 1)
            fail($sformatf("%s: read directly after a write to it took %0d wait states, one expected",
                           what, waits));
          else if (!active_after_write && listed_register(list[active].addr) && waits != 0)
            fail($sformatf("%s: %0d wait states, none expected", what, waits));
          else if (waits > 1)
            fail($sformatf("%s: %0d wait states", what, waits));
        end

        if (!list[active].write && !list[active].expect_error) begin
          got = ahb_hrdata;
          ahb_read_data.push_back(got);
          if (list[active].probe) begin
            expected = active_in_reset ? 32'd0 : ID_VALUE;
            if (got !== expected)
              fail($sformatf("%s: read 0x%08h, expected 0x%08h (address phase %s the fabric reset window)",
                             what, got, expected, choose(active_in_reset, "inside", "after")));
          end else if (list[active].check_data) begin
            expected = list[active].data;
            if (list[active].low_half_only) begin
              got[31:16] = '0;
              expected[31:16] = '0;
            end
            if (got !== expected)
              fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, ahb_hrdata, expected));
          end
        end

        // Every completed RATE write starts a switch measurement.
        if (list[active].write && !list[active].expect_error && !active_in_reset &&
            list[active].addr == ADDR_RATE)
          start_switch(list[active].data[0]);
      end

      // address phase accepted
      if (!ahb_hready) begin
        fail("ahb_hreadyout low with no transfer in its data phase");
      end
      if (presented >= 0) begin
        active_after_write = active >= 0 && list[active].write && !list[active].expect_error &&
                             !list[presented].write && list[active].addr == list[presented].addr &&
                             listed_register(list[presented].addr) && !fabric_in_reset();
        active = presented;
        active_in_reset = fabric_in_reset();
        next_issue++;
      end else begin
        active = -1;
        active_after_write = 1'b0;
      end
      waits = 0;
      error_cycle = 1'b0;
      #1;
    end

    ahb_drive_idle();
    ahb_data_phase = 1'b0;
  endtask

  // An idle bus must see an OKAY response with no wait state.
  always @(posedge clk_fab) begin
    if (!ahb_data_phase && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) && rst_fab_n === 1'b1 &&
        setup_done)
      fail("AHB slave not ready with OKAY while the bus is idle");
  end

  // ===========================================================================
  // Rate switch measurement
  // ===========================================================================

  real switch_start = 0.0;
  real adc_last_edge = 0.0;
  real adc_last_rise = 0.0;
  real adc_min_pulse = 1.0e9;
  real switch_max = 0.0;
  int  switch_count = 0;

  task automatic start_switch(input bit to_slow);
    if (switch_pending)
      fail("RATE write completed while the previous switch was still unmeasured");
    switch_start = $realtime;
    switch_to_slow = to_slow;
    switch_pending = 1'b1;
    rate_slow = to_slow;
  endtask

  always @(adc_clk) begin
    real now;
    real width;
    real new_high;
    now = $realtime;
    if (pulse_check) begin
      width = now - adc_last_edge;
      if (width < adc_min_pulse)
        adc_min_pulse = width;
      if (width < MIN_PULSE_NS - TIME_TOLERANCE)
        fail($sformatf("adc_clk %s pulse of %0.3f ns, shorter than %0.1f ns",
                       choose(adc_clk, "low", "high"), width, MIN_PULSE_NS));
    end
    if (adc_clk) begin
      adc_last_rise = now;
    end else if (switch_pending && adc_last_rise > switch_start) begin
      new_high = switch_to_slow ? 10.0 : 5.0;
      width = now - adc_last_rise;
      if (width > new_high - 0.05 && width < new_high + 0.05) begin
        width = adc_last_rise - switch_start;
        $display("rate switch to %s: first adc_clk edge at the new rate %0.3f ns after the RATE write",
                 choose(switch_to_slow, "slow", "fast"), width);
        if (width > SWITCH_LIMIT_NS)
          fail($sformatf("rate switch took %0.3f ns, limit %0.0f ns", width, SWITCH_LIMIT_NS));
        if (width > switch_max)
          switch_max = width;
        switch_count++;
        switch_pending = 1'b0;
      end
    end
    adc_last_edge = now;
  end

  always @(posedge clk_fab) begin
    if (switch_pending && $realtime - switch_start > SWITCH_GIVE_UP)
      fail($sformatf("no adc_clk pulse at the %s rate within %0.0f ns of the RATE write",
                     choose(switch_to_slow, "slow", "fast"), SWITCH_GIVE_UP));
  end

  // ===========================================================================
  // ADC model
  // ===========================================================================

  bit  adc_running = 1'b0;
  int  samples_driven = 0;

  // Chirp framing of the driven stream, used only for the latency figure
  int  frame_length = 0;
  bit  frame_down = 1'b0;
  bit  frame_joined = 1'b0;
  bit  frame_up_open = 1'b0;
  int  frame_sequence = -1;
  real down_end_time [256];
  bit  down_end_known [256];

  task automatic frame_sample(input logic [47:0] sample);
    if (sample[44]) begin
      frame_down = sample[45];
      frame_length = 1;
      if (!frame_down) begin
        frame_sequence = (frame_sequence + 1) % 256;
        down_end_known[frame_sequence] = 1'b0;
        frame_up_open = 1'b1;
        frame_joined = 1'b0;
      end else begin
        frame_joined = frame_up_open;
        frame_up_open = 1'b0;
      end
    end else if (frame_length > 0) begin
      frame_length++;
    end
    if (frame_length == 512) begin
      if (frame_down && frame_joined) begin
        down_end_time[frame_sequence] = $realtime;
        down_end_known[frame_sequence] = 1'b1;
      end
      frame_length = 0;
    end
  endtask

  always @(posedge adc_clk) begin
    logic [47:0] sample;
    if (adc_running) begin
      #(ADC_OUTPUT_NS);
      sample = (samples_driven < sample_count) ? samples[samples_driven] : 48'd0;
      adc_beat_i      = sample[11:0];
      adc_beat_q      = sample[23:12];
      adc_ref_i       = sample[33:24];
      adc_ref_q       = sample[43:34];
      adc_chirp_start = sample[44];
      adc_chirp_down  = sample[45];
      frame_sample(sample);
      samples_driven++;
    end
  end

  // ===========================================================================
  // Point stream sink and record checker
  // ===========================================================================

  real ready_low_until = 0.0;
  real last_record_time = 0.0;
  int  records_received = 0;
  int  record_position = 0;
  bit  pair_open = 1'b0;
  int  pairs_skipped = 0;
  int  pairs_received = 0;
  real pair_end_times [$];
  int  latency_max = 0;
  int  latency_count = 0;

  always @(posedge clk_fab) begin
    #1;
    pt_ready = ($realtime >= ready_low_until);
  end

  function automatic int next_pair(input int position);
    while (position < record_count && !records[position][63])
      position++;
    return position + 1;
  endfunction

  function automatic real core_cycle_ns();
    return rate_slow ? 2.0 * core_period : core_period;
  endfunction

  task automatic check_record(input logic [63:0] record);
    logic [63:0] expected;
    int          position;
    int          skipped;
    real         latency;

    last_record_time = $realtime;
    records_received++;
    if (show_records)
      $display("record %0d at %0.3f ns: 0x%016h", records_received, $realtime, record);

    if (record[61] && (record[62] || record[49:0] != '0 || !record[63]))
      fail($sformatf("aborted record 0x%016h must be flagged last with zero fields", record));
    if (record[62] && (record[61] || record[49:0] != '0 || !record[63]))
      fail($sformatf("empty record 0x%016h must be flagged last with zero fields", record));

    if (!drops_allowed) begin
      if (record_position >= record_count)
        fail($sformatf("record %0d (0x%016h) is more than the %0d expected", records_received,
                       record, record_count));
      expected = records[record_position][63:0];
      if (record !== expected)
        fail($sformatf("record %0d received is 0x%016h, expected record %0d is 0x%016h",
                       records_received, record, record_position + 1, expected));
      record_position++;
    end else begin
      if (!pair_open) begin
        position = record_position;
        skipped = 0;
        while (position < record_count && records[position][57:50] != record[57:50]) begin
          position = next_pair(position);
          skipped++;
        end
        if (position >= record_count)
          fail($sformatf("record 0x%016h (sequence %0d) matches no remaining expected pair", record,
                         record[57:50]));
        pairs_skipped += skipped;
        record_position = position;
        pair_open = 1'b1;
      end
      expected = records[record_position][63:0];
      if (record[61] && !expected[61]) begin
        if (record[57:50] != expected[57:50])
          fail($sformatf("aborted record 0x%016h carries another pair's sequence (expected %0d)",
                         record, expected[57:50]));
        record_position = next_pair(record_position);
      end else begin
        if (record !== expected)
          fail($sformatf("record %0d received is 0x%016h, expected record %0d is 0x%016h",
                         records_received, record, record_position + 1, expected));
        record_position++;
      end
      if (record[63])
        pair_open = 1'b0;
    end

    // figures
    if (record[63] && !record[61]) begin
      pairs_received++;
      pair_end_times.push_back($realtime);
      if (down_end_known[record[57:50]]) begin
        latency = ($realtime - down_end_time[record[57:50]]) / core_cycle_ns();
        if ($rtoi(latency + 0.999) > latency_max)
          latency_max = $rtoi(latency + 0.999);
        latency_count++;
        down_end_known[record[57:50]] = 1'b0;
      end
    end
  endtask

  // A presented record must stay unchanged until it is taken, also across a
  // core reset. Only a fabric reset may withdraw it.
  bit          stream_waiting = 1'b0;
  logic [63:0] stream_held;
  bit          fabric_reset_seen = 1'b0;

  always @(negedge rst_fab_n)
    fabric_reset_seen = 1'b1;

  always @(posedge clk_fab) begin
    if (setup_done || pt_valid) begin
      if (stream_waiting && !fabric_reset_seen && rst_fab_n) begin
        if (!pt_valid)
          fail($sformatf("pt_valid fell before record 0x%016h was taken", stream_held));
        else if (pt_data !== stream_held)
          fail($sformatf("pt_data changed from 0x%016h to 0x%016h before it was taken", stream_held,
                         pt_data));
      end
      if (fabric_in_reset() && pt_valid)
        fail("pt_valid high while the fabric side is in reset");
    end
    if (!rst_fab_n)
      fabric_reset_seen = 1'b1;
    else if (fabric_edges_released >= 3)
      fabric_reset_seen = 1'b0;
    stream_waiting = pt_valid && !pt_ready;
    stream_held = pt_data;
    if (pt_valid && pt_ready && !failed)
      check_record(pt_data);
  end

  // ===========================================================================
  // Event engine
  // ===========================================================================

  task automatic decode_transfer(input int index, output transfer_t transfer);
    logic [7:0]  kind;
    logic [11:0] parameter_bits;
    kind = events[index][63:56];
    parameter_bits = events[index][43:32];
    transfer = '0;
    transfer.addr = events[index][55:44];
    transfer.data = events[index][31:0];
    transfer.event_number = index + 1;
    transfer.size = parameter_bits[6:4] ^ 3'd2;
    case (kind)
      KIND_WRITE: begin
        transfer.write = 1'b1;
      end
      KIND_WRITE_ERROR: begin
        transfer.write = !parameter_bits[8];
        transfer.expect_error = 1'b1;
      end
      KIND_READ: begin
        transfer.check_data = 1'b1;
        transfer.low_half_only = parameter_bits[0];
      end
      KIND_RATE: begin
        transfer.write = 1'b1;
        transfer.addr = ADDR_RATE;
        transfer.size = 3'd2;
        transfer.data = {31'd0, events[index][0]};
      end
      default: ;
    endcase
  endtask

  function automatic bit is_bus_event(input int index);
    logic [7:0] kind;
    kind = events[index][63:56];
    return kind == KIND_WRITE || kind == KIND_WRITE_ERROR || kind == KIND_READ || kind == KIND_RATE;
  endfunction

  function automatic bit event_due(input int index);
    return events[index][95:64] == 0 || samples_driven > events[index][95:64];
  endfunction

  task automatic wait_due(input int index);
    while (!event_due(index))
      fabric_cycle();
  endtask

  // reset pulse
  task automatic reset_pulse(input int index);
    logic [2:0] ports;
    int         cycles;
    transfer_t  probes [$];
    transfer_t  probe;

    ports = events[index][34:32];
    if (ports == 3'b000)
      fail($sformatf("event %0d: reset event names no port", index + 1));
    cycles = $rtoi((real'(events[index][31:0]) + FAB_PERIOD_NS - 0.001) / FAB_PERIOD_NS);
    if (cycles < 1)
      cycles = 1;

    probe = '0;
    probe.addr = ADDR_ID;
    probe.size = 3'd2;
    probe.probe = 1'b1;
    probe.event_number = index + 1;
    for (int i = 0; i < cycles + 6; i++)
      probes.push_back(probe);

    if (ports[0])
      rst_core_n = 1'b0;
    if (ports[1])
      rst_smp_n = 1'b0;
    if (ports[2]) begin
      rst_fab_n = 1'b0;
      pair_open_cut();
    end
    if (ports[0]) begin
      frame_sequence = -1;
      frame_length = 0;
      frame_up_open = 1'b0;
    end
    if (ports[0] && ports[2])
      rate_slow = 1'b0;

    // Accesses continue through the reset and the two cycles after it.
    fork
      begin
        repeat (cycles)
          fabric_cycle();
        rst_core_n = 1'b1;
        rst_smp_n = 1'b1;
        rst_fab_n = 1'b1;
        if (ports[1] && adc_running)
          fork
            report_first_sample($realtime);
          join_none
      end
      ahb_run(probes);
    join
    ahb_read_data.delete();
    repeat (8)
      fabric_cycle();
  endtask

  // The two sample clock edges after the release still fall in reset, so the
  // sample driven after the second one is the first that the block takes.
  task automatic report_first_sample(input real released);
    repeat (2)
      @(posedge adc_clk);
    #(ADC_OUTPUT_NS + 0.1);
    $display("sample reset released at %0.3f ns, first sample taken is %0d", released,
             samples_driven - 1);
  endtask

  // A fabric reset ends the pair being received, which the design counts as
  // aborted.
  task automatic pair_open_cut();
    if (drops_allowed && pair_open) begin
      record_position = next_pair(record_position);
      pairs_skipped++;
      pair_open = 1'b0;
    end
  endtask

  // end of run
  task automatic end_of_run(input int index);
    transfer_t   reads [$];
    transfer_t   read;
    logic [31:0] value [6];
    logic [31:0] expected;
    real         mean_interval;
    string       suffix;

    if (index != event_count - 1)
      fail($sformatf("event %0d: events follow the end of run", index + 1));

    while ($realtime < ready_low_until)
      fabric_cycle();
    last_record_time = ($realtime > last_record_time) ? $realtime : last_record_time;
    while ($realtime - last_record_time < DRAIN_QUIET_NS)
      fabric_cycle();

    read = '0;
    read.size = 3'd2;
    read.event_number = index + 1;
    for (int i = 0; i < 6; i++) begin
      read.addr = ADDR_COUNTERS + 12'(4 * i);
      reads.push_back(read);
    end
    ahb_read_data.delete();
    ahb_run(reads);
    for (int i = 0; i < 6; i++)
      value[i] = ahb_read_data[i];

    if (!drops_allowed) begin
      if (record_position != record_count)
        fail($sformatf("%0d of %0d records received, next expected 0x%016h", record_position,
                       record_count, records[record_position][63:0]));
      for (int i = 0; i < 6; i++)
        if (i == 5 && overflow_bounded) begin
          if (value[i] < overflow_lowest || value[i] > counters[i][31:0])
            fail($sformatf("counter %s reads %0d, expected %0d to %0d", counter_names[i], value[i],
                           overflow_lowest, counters[i][31:0]));
          else
            $display("counter %s reads %0d, within %0d to %0d", counter_names[i], value[i],
                     overflow_lowest, counters[i][31:0]);
        end else if (value[i] !== counters[i][31:0]) begin
          fail($sformatf("counter %s reads %0d, expected %0d", counter_names[i], value[i],
                         counters[i][31:0]));
        end
    end else begin
      if (pair_open)
        fail("the stream ended inside a pair");
      while (record_position < record_count) begin
        record_position = next_pair(record_position);
        pairs_skipped++;
      end
      if (pairs_skipped != value[2] + value[3])
        fail($sformatf("%0d expected pairs missing, DROPPED + ABORTED is %0d + %0d", pairs_skipped,
                       value[2], value[3]));
      if (value[1] != pairs_received)
        fail($sformatf("counter PAIRS reads %0d, %0d pairs received", value[1], pairs_received));
      foreach (value[i])
        if (i == 0 || i == 4 || i == 5) begin
          expected = counters[i][31:0];
          if (value[i] !== expected)
            fail($sformatf("counter %s reads %0d, expected %0d", counter_names[i], value[i],
                           expected));
        end
      $display("%0d expected pairs skipped, matching DROPPED %0d and ABORTED %0d", pairs_skipped,
               value[2], value[3]);
    end

    if (switch_pending)
      fail("a rate switch was never completed");
    if (switch_count > 0)
      $display("%0d rate switches, longest %0.3f ns, shortest adc_clk pulse %0.3f ns",
               switch_count, switch_max, adc_min_pulse);

    // figures
    if (test_name.len() >= 8 && test_name.substr(0, 7) == "workload") begin
      suffix = choose(rate_slow, "_slow", "");
      if (pair_end_times.size() < 2 || latency_count == 0)
        fail("too few pairs received to measure throughput and latency");
      mean_interval = (pair_end_times[pair_end_times.size() - 1] - pair_end_times[0]) /
                      real'(pair_end_times.size() - 1);
      $display("FIGURE chirp_cycles%s %0d", suffix,
               $rtoi(mean_interval / 2.0 / core_cycle_ns() + 0.5));
      $display("FIGURE pair_latency_cycles%s %0d", suffix, latency_max);
    end

    $display("%0d records checked, %0d pairs", records_received, pairs_received);
    if (!failed) begin
      passed = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin : main
    int        index;
    transfer_t batch [$];
    transfer_t transfer;
    logic [7:0] kind;

    load_case();
    watchdog_ns = 20.0 * real'((sample_count > events[event_count - 1][95:64] ?
                                sample_count : events[event_count - 1][95:64]) + 4096) * 1.25 +
                  200000.0;

    // power-on reset
    // The ports fall after time zero so that every asynchronous reset sees an
    // edge, also in a netlist that starts from random state.
    #1;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_fab_n = 1'b0;
    repeat (16)
      fabric_cycle();
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_fab_n = 1'b1;
    repeat (4)
      fabric_cycle();
    pulse_check = 1'b1;
    repeat (76)
      fabric_cycle();
    setup_done = 1'b1;

    // events
    index = 0;
    while (index < event_count) begin
      if (!adc_running && events[index][95:64] != 0) begin
        while (switch_pending)
          fabric_cycle();
        repeat (4)
          fabric_cycle();
        adc_running = 1'b1;
        fabric_cycle();
      end

      wait_due(index);
      kind = events[index][63:56];

      if (is_bus_event(index)) begin
        batch.delete();
        while (index < event_count && is_bus_event(index) && event_due(index)) begin
          decode_transfer(index, transfer);
          batch.push_back(transfer);
          index++;
        end
        ahb_run(batch);
        ahb_read_data.delete();
        continue;
      end

      case (kind)
        KIND_RESET:
          reset_pulse(index);
        KIND_READY_LOW:
          if ($realtime + real'(events[index][31:0]) > ready_low_until)
            ready_low_until = $realtime + real'(events[index][31:0]);
        KIND_END: begin
          end_of_run(index);
          index = event_count;
        end
        default:
          fail($sformatf("event %0d: unknown kind 0x%02h", index + 1, kind));
      endcase
      index++;
    end

    if (!passed)
      fail("events.hex has no end-of-run event");
  end

endmodule
