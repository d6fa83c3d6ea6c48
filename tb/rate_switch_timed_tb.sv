// =============================================================================
// rate_switch_timed_tb.sv : rate switches on a netlist with SDF delays
// =============================================================================

`timescale 1ns / 1ps

module rate_switch_timed_tb;

  // ===========================================================================
  // Limits and register map
  // ===========================================================================

  localparam int MAX_SAMPLES = 65536;
  localparam int MAX_EVENTS  = 4096;
  localparam int MAX_RECORDS = 16384;
  localparam int MAX_BATCH   = 64;

  localparam logic [11:0] ADDR_RATE     = 12'h004;
  localparam logic [11:0] ADDR_COUNTERS = 12'h040;

  localparam real ADC_OUTPUT_NS  = 2.5;
  localparam real FAB_PERIOD_NS  = 12.5;
  localparam real INPUT_HOLD_NS  = 1.0;
  localparam real DRAIN_QUIET_NS = 2000.0;

  localparam logic [7:0] KIND_WRITE       = 8'h01;
  localparam logic [7:0] KIND_WRITE_ERROR = 8'h02;
  localparam logic [7:0] KIND_READ        = 8'h03;
  localparam logic [7:0] KIND_RATE        = 8'h06;
  localparam logic [7:0] KIND_END         = 8'h07;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic        clk_smp_f = 1'b0;
  logic        clk_smp_s = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_smp_n = 1'b1;
  logic        rst_fab_n = 1'b1;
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
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic [63:0] pt_data;
  logic        pt_valid;
  logic        pt_ready = 1'b1;

  margilan_rve dut (
    .clk_core        (clk_core),
    .clk_fab         (clk_fab),
    .rst_core_n      (rst_core_n),
    .rst_smp_n       (rst_smp_n),
    .rst_fab_n       (rst_fab_n),
    .scan_clk        (1'b0),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (24'd0),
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
    .ahb_hburst      (3'd0),
    .ahb_hprot       (4'b0011),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .pt_data         (pt_data),
    .pt_valid        (pt_valid),
    .pt_ready        (pt_ready)
  );

  // Outputs of both glitch-free muxes under the plain instance names of the
  // netlist copy. Each drives one buffer, the root of its tree, whose name
  // changes from build to build, so the script finds it in the netlist and
  // passes it in as CORE_ROOT and SAMPLE_ROOT.
  wire core_mux_out = dut.u_clocks_u_core_mux_u_join_u_cell.Y;
  wire smp_mux_out  = dut.u_clocks_u_smp_mux_u_join_u_cell.Y;
  wire core_root    = `CORE_ROOT;
  wire smp_root     = `SAMPLE_ROOT;

  // ===========================================================================
  // Run state
  // ===========================================================================

  string test_name;
  string case_dir;
  bit    failed = 1'b0;
  bit    passed = 1'b0;
  bit    pulse_check = 1'b0;
  real   core_period = 7.143;
  real   core_phase = 0.0;
  real   smp_phase = 0.0;
  real   fabric_latency = 0.0;
  real   run_limit_ns = 0.0;

  logic [47:0] samples  [MAX_SAMPLES];
  logic [95:0] events   [MAX_EVENTS];
  logic [64:0] records  [MAX_RECORDS];
  logic [32:0] counters [6];
  int          sample_count;
  int          event_count;
  int          record_count;
  int          refused_writes = 0;

  task automatic fail(input string reason);
    if (!failed && !passed)
      $display("TIMED-SWITCH FAIL: %s (at %0.3f ns)", reason, $realtime);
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
    if (!$value$plusargs("core_phase_ns=%f", core_phase))
      core_phase = 0.0;
    high_ns = high_time(core_period);
    #(core_phase);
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
    if (!$value$plusargs("smp_phase_ns=%f", smp_phase))
      smp_phase = 0.0;
    #(smp_phase);
    forever begin
      #10.0 clk_smp_s = 1'b1;
      #10.0 clk_smp_s = 1'b0;
    end
  end

  initial begin : fabric_port_clock
    forever begin
      #(FAB_PERIOD_NS / 2.0) clk_fab = 1'b1;
      #(FAB_PERIOD_NS / 2.0) clk_fab = 1'b0;
    end
  end

  // The fabric ports are timed against the mean arrival of clk_fab at the
  // block's registers, so the bus and the stream sink run on that copy.
  logic fabric_clock = 1'b0;

  initial begin
    if (!$value$plusargs("fabric_latency_ns=%f", fabric_latency))
      fabric_latency = 0.0;
  end

  always @(clk_fab)
    fabric_clock <= #(fabric_latency) clk_fab;

  task automatic fabric_cycle();
    @(posedge fabric_clock);
    #(INPUT_HOLD_NS);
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
      test_name = "rate_switch";
    case_dir = {"tests/cases/", test_name, "/"};

    foreach (samples[i])
      samples[i] = '1;
    foreach (events[i])
      events[i] = '1;
    foreach (records[i])
      records[i] = {1'b1, 64'd0};
    foreach (counters[i])
      counters[i] = {1'b1, 32'd0};

    if (!file_exists({case_dir, "samples.hex"}) || !file_exists({case_dir, "events.hex"}) ||
        !file_exists({case_dir, "records.hex"}) || !file_exists({case_dir, "counters.hex"}))
      fail({"case files missing in ", case_dir});
    if (file_exists({case_dir, "run.hex"}))
      fail({case_dir, " allows dropped pairs, which this testbench does not judge"});

    $readmemh({case_dir, "samples.hex"}, samples);
    $readmemh({case_dir, "events.hex"}, events);
    $readmemh({case_dir, "records.hex"}, records);
    $readmemh({case_dir, "counters.hex"}, counters);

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
        fail("counters.hex has fewer than six lines");
    if (event_count == 0 || record_count == 0)
      fail("the case has no event or no record");

    $display("run %s: %0d samples, %0d events, %0d records, core phase %0.3f ns, sample phase %0.3f ns, fabric arrival %0.3f ns",
             test_name, sample_count, event_count, record_count, core_phase, smp_phase, fabric_latency);
  endtask

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  initial begin : watchdog
    wait (run_limit_ns > 0.0);
    #(run_limit_ns);
    fail($sformatf("watchdog expired after %0.0f ns", run_limit_ns));
  end

  // ===========================================================================
  // Clock measurement at the mux outputs, the tree roots and the ADC clock pin
  // ===========================================================================

  // Points on the sample clock are 0 (adc_clk), 3 (sample tree root) and 4
  // (sample mux output), on the core clock 1 (core tree root) and 2 (core mux
  // output).
  localparam int WATCHES = 5;

  // Every high and low pulse, steady or during a switch, is held to half the
  // faster input's period. The testbench splits clk_core into 3.571 and
  // 3.572 ns on the 1 ps grid, so the comparison allows half a picosecond.
  localparam real CORE_HALF_PERIOD = 3.5715;
  localparam real SMP_HALF_PERIOD  = 5.0;
  localparam real GRID_NS          = 0.0005;

  // The new rate is recognised by its first high pulse of the new width,
  // and the switch time runs from the end of the RATE write to its rise.
  localparam real WIDTH_TOLERANCE = 0.25;

  // A mux output is known once both of its enable flops are held in reset,
  // because each enable then closes its NAND gate whatever its clock does.
  // Its watched clocks may be unknown until the reset inputs of those flops
  // have been low for this long. Such a clock is only counted, once for an
  // unknown start and once for every later change to unknown.
  localparam real RESET_SETTLE_NS = 3.0;

  real core_half_fast;
  real core_limit_switch;
  real smp_limit_switch = 8.0 * 20.0;
  real half_period [WATCHES];
  bit  watch_core [WATCHES];

  initial begin
    core_half_fast = high_time(core_period);
    core_limit_switch = 8.0 * 2.0 * core_period;
    watch_core[0] = 1'b0;
    watch_core[1] = 1'b1;
    watch_core[2] = 1'b1;
    watch_core[3] = 1'b0;
    watch_core[4] = 1'b0;
    for (int i = 0; i < WATCHES; i++)
      half_period[i] = watch_core[i] ? CORE_HALF_PERIOD : SMP_HALF_PERIOD;
  end

  real switch_start = 0.0;
  bit  switch_to_slow = 1'b0;
  int  switches = 0;

  bit    watch_pending [WATCHES];
  real   watch_last_edge [WATCHES];
  real   watch_last_rise [WATCHES];
  real   watch_steady_high [WATCHES];
  real   watch_steady_low [WATCHES];
  real   watch_switch_high [WATCHES];
  real   watch_switch_low [WATCHES];
  real   watch_switch_max [WATCHES];
  int    watch_edges [WATCHES];
  int    watch_early_edges [WATCHES];
  real   watch_miss_shortest [WATCHES][4];
  bit    watch_changed [WATCHES];
  string watch_name [WATCHES];

  initial begin
    watch_name[0] = "adc_clk";
    watch_name[1] = "core_root";
    watch_name[2] = "core_mux";
    watch_name[3] = "smp_root";
    watch_name[4] = "smp_mux";
    for (int i = 0; i < WATCHES; i++) begin
      watch_pending[i] = 1'b0;
      watch_last_edge[i] = 0.0;
      watch_last_rise[i] = 0.0;
      watch_steady_high[i] = 1.0e9;
      watch_steady_low[i] = 1.0e9;
      watch_switch_high[i] = 1.0e9;
      watch_switch_low[i] = 1.0e9;
      watch_switch_max[i] = 0.0;
      watch_edges[i] = 0;
      watch_early_edges[i] = 0;
      watch_changed[i] = 1'b0;
      for (int j = 0; j < 4; j++)
        watch_miss_shortest[i][j] = 1.0e9;
    end
  end

  function automatic real smaller(input real a, input real b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic watch_level(input int index);
    case (index)
      0: return adc_clk;
      1: return core_root;
      2: return core_mux_out;
      3: return smp_root;
      default: return smp_mux_out;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Unknown clocks at power-on
  // ---------------------------------------------------------------------------

  // Index 0 is the core mux, 1 the sample mux.
  wire [3:0] enable_reset_n = {
    dut.u_clocks_u_smp_mux_u_enable_b_u_cell.RESET_B, dut.u_clocks_u_smp_mux_u_enable_a_u_cell.RESET_B,
    dut.u_clocks_u_core_mux_u_enable_b_u_cell.RESET_B, dut.u_clocks_u_core_mux_u_enable_a_u_cell.RESET_B
  };

  bit mux_known [2];
  int unknown_at_power_on = 0;

  function automatic string mux_name(input int mux);
    if (mux == 0)
      return "core_mux";
    return "smp_mux";
  endfunction

  for (genvar m = 0; m < 2; m++) begin : settle
    initial begin
      real reached;
      wait (enable_reset_n[2 * m +: 2] === 2'b00);
      reached = $realtime;
      for (int i = 0; i < WATCHES; i++)
        if (watch_core[i] == (m == 0) && !watch_changed[i] && watch_level(i) !== 1'b0 && watch_level(i) !== 1'b1) begin
          $display("NOTE %s is unknown from the start until the power-on reset reaches its enable flops",
                   watch_name[i]);
          unknown_at_power_on++;
        end
      #(RESET_SETTLE_NS);
      if (enable_reset_n[2 * m +: 2] !== 2'b00)
        fail($sformatf("the enable flops of %s left reset within %0.1f ns", mux_name(m), RESET_SETTLE_NS));
      mux_known[m] = 1'b1;
      $display("NOTE %s: enable flops in reset at %0.3f ns, its clocks known from %0.3f ns on",
               mux_name(m), reached, $realtime);
      for (int i = 0; i < WATCHES; i++)
        if (watch_core[i] == (m == 0) && watch_level(i) !== 1'b0 && watch_level(i) !== 1'b1)
          fail($sformatf("%s is still unknown %0.1f ns after the power-on reset reached the %s enable flops",
                         watch_name[i], RESET_SETTLE_NS, mux_name(m)));
    end
  end

  // ---------------------------------------------------------------------------
  // Pulses and switches
  // ---------------------------------------------------------------------------

  int    pulse_misses = 0;
  string first_miss = "";

  // A pulse below the limit is listed whenever it is the shortest so far of
  // its point, phase and level, and fails the run at its end, so that every
  // figure is still printed.
  task automatic pulse_miss(input int index, input bit high, input bit switching, input real width);
    string level;
    string phase;
    string text;
    int    kind;
    level = "low";
    if (high)
      level = "high";
    phase = "in steady operation";
    if (switching)
      phase = "during a switch";
    text = $sformatf("%s %s pulse of %0.3f ns %s, shorter than %0.4f ns", watch_name[index], level, width,
                     phase, half_period[index]);
    kind = 2 * int'(switching) + int'(high);
    if (pulse_misses == 0)
      first_miss = text;
    pulse_misses++;
    if (width < watch_miss_shortest[index][kind])
      $display("PULSE %s (at %0.3f ns)", text, $realtime);
    watch_miss_shortest[index][kind] = smaller(width, watch_miss_shortest[index][kind]);
  endtask

  task automatic start_switch(input bit to_slow);
    for (int i = 0; i < WATCHES; i++)
      if (watch_pending[i])
        fail("RATE write completed while the previous switch was still unmeasured");
    if (switches == 0)
      for (int i = 0; i < WATCHES; i++)
        if (watch_early_edges[i] < 20)
          fail($sformatf("%s toggled only %0d times before the first switch", watch_name[i],
                         watch_early_edges[i]));
    // Called at the edge that ends the data phase, and counted from that
    // edge at the clk_fab port, which is the earlier one.
    switch_start = $realtime - fabric_latency;
    switch_to_slow = to_slow;
    for (int i = 0; i < WATCHES; i++)
      watch_pending[i] = 1'b1;
    switches++;
  endtask

  // A pulse that ends while its point's switch is still unmeasured belongs to
  // that switch, every other one to steady operation.
  task automatic clock_edge(input int index, input logic level);
    real now;
    real width;
    real new_high;
    real duration;
    real switch_limit;
    bit  high;
    now = $realtime;
    watch_changed[index] = 1'b1;
    if (level !== 1'b0 && level !== 1'b1) begin
      if (!mux_known[watch_core[index] ? 0 : 1]) begin
        $display("NOTE %s turns unknown at %0.3f ns, before the power-on reset has settled at its enable flops",
                 watch_name[index], now);
        unknown_at_power_on++;
        return;
      end
      fail($sformatf("%s is unknown", watch_name[index]));
    end
    if (pulse_check && watch_edges[index] > 0) begin
      width = now - watch_last_edge[index];
      high = (level == 1'b0);
      if (watch_pending[index] && high)
        watch_switch_high[index] = smaller(width, watch_switch_high[index]);
      else if (watch_pending[index])
        watch_switch_low[index] = smaller(width, watch_switch_low[index]);
      else if (high)
        watch_steady_high[index] = smaller(width, watch_steady_high[index]);
      else
        watch_steady_low[index] = smaller(width, watch_steady_low[index]);
      if (width < half_period[index] - GRID_NS)
        pulse_miss(index, high, watch_pending[index], width);
      if (switches == 0)
        watch_early_edges[index]++;
    end
    if (level == 1'b1) begin
      watch_last_rise[index] = now;
    end else if (watch_pending[index] && watch_last_rise[index] > switch_start) begin
      if (!watch_core[index])
        new_high = switch_to_slow ? 10.0 : 5.0;
      else
        new_high = switch_to_slow ? core_period : core_half_fast;
      switch_limit = watch_core[index] ? core_limit_switch : smp_limit_switch;
      width = now - watch_last_rise[index];
      if (width > new_high - WIDTH_TOLERANCE && width < new_high + WIDTH_TOLERANCE) begin
        duration = watch_last_rise[index] - switch_start;
        $display("%s: switch to %s done %0.3f ns after the RATE write", watch_name[index],
                 switch_to_slow ? "slow" : "fast", duration);
        if (duration > switch_limit)
          fail($sformatf("%s switch took %0.3f ns, limit %0.3f ns", watch_name[index], duration,
                         switch_limit));
        if (duration > watch_switch_max[index])
          watch_switch_max[index] = duration;
        watch_pending[index] = 1'b0;
      end
    end
    watch_last_edge[index] = now;
    if (pulse_check)
      watch_edges[index]++;
  endtask

  always @(adc_clk)
    clock_edge(0, adc_clk);

  always @(core_root)
    clock_edge(1, core_root);

  always @(core_mux_out)
    clock_edge(2, core_mux_out);

  always @(smp_root)
    clock_edge(3, smp_root);

  always @(smp_mux_out)
    clock_edge(4, smp_mux_out);

  always @(posedge fabric_clock) begin
    for (int i = 0; i < WATCHES; i++)
      if (watch_pending[i] && $realtime - switch_start > 1000.0)
        fail($sformatf("no %s pulse at the %s rate within 1000 ns of the RATE write", watch_name[i],
                       switch_to_slow ? "slow" : "fast"));
  end

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  // A batch of transfers, pipelined back to back. After the first cycle of
  // an ERROR response the pending address phase is withdrawn.
  logic        batch_write [MAX_BATCH];
  logic [11:0] batch_addr [MAX_BATCH];
  logic [31:0] batch_data [MAX_BATCH];
  logic        batch_error [MAX_BATCH];
  logic        batch_check [MAX_BATCH];
  int          batch_event [MAX_BATCH];
  int          batch_size = 0;

  task automatic ahb_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr  = '0;
    ahb_hsize  = 3'd2;
  endtask

  task automatic ahb_run();
    int  next_issue;
    int  active;
    int  presented;
    int  waits;
    bit  error_cycle;

    next_issue = 0;
    active = -1;
    waits = 0;
    error_cycle = 1'b0;

    while (next_issue < batch_size || active >= 0) begin
      if (!error_cycle && next_issue < batch_size) begin
        presented  = next_issue;
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = batch_write[presented];
        ahb_haddr  = batch_addr[presented];
        ahb_hsize  = 3'd2;
      end else begin
        presented = -1;
        ahb_idle();
      end
      if (active >= 0 && batch_write[active])
        ahb_hwdata = batch_data[active];

      @(posedge fabric_clock);

      if (active >= 0) begin
        if (ahb_hreadyout !== 1'b1) begin
          waits++;
          if (ahb_hreadyout !== 1'b0 || waits > 8)
            fail($sformatf("event %0d: ahb_hreadyout %b after %0d wait states", batch_event[active],
                           ahb_hreadyout, waits));
          if (ahb_hresp) begin
            if (!batch_error[active])
              fail($sformatf("event %0d: ERROR response, OKAY expected", batch_event[active]));
            error_cycle = 1'b1;
          end
          #(INPUT_HOLD_NS);
          continue;
        end

        if (batch_error[active] && (ahb_hresp !== 1'b1 || !error_cycle))
          fail($sformatf("event %0d: two-cycle ERROR response expected", batch_event[active]));
        if (!batch_error[active] && ahb_hresp !== 1'b0)
          fail($sformatf("event %0d: ERROR response, OKAY expected", batch_event[active]));

        if (batch_check[active] && ahb_hrdata !== batch_data[active])
          fail($sformatf("event %0d: read of 0x%03h gave 0x%08h, expected 0x%08h", batch_event[active],
                         batch_addr[active], ahb_hrdata, batch_data[active]));
        if (batch_write[active] && batch_addr[active] == ADDR_RATE) begin
          if (batch_error[active])
            refused_writes++;
          else
            start_switch(batch_data[active][0]);
        end
      end

      if (presented >= 0) begin
        active = presented;
        next_issue++;
      end else begin
        active = -1;
      end
      waits = 0;
      error_cycle = 1'b0;
      #(INPUT_HOLD_NS);
    end

    ahb_idle();
  endtask

  // ===========================================================================
  // ADC model
  // ===========================================================================

  bit adc_running = 1'b0;
  int samples_driven = 0;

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
      samples_driven++;
    end
  end

  // ===========================================================================
  // Sample capture
  // ===========================================================================

  // The ADC capture registers must take every driven sample once and in
  // order. One sample taken twice in the middle of a chirp leaves the records
  // as they were, because the resampler interpolates by reference phase, so
  // the capture itself is followed. The clock pin of one capture flop marks
  // each capture, and the registers are read 3 ns after it. Between captures
  // they must hold still, because the FIFO write takes them at the next edge,
  // so a change earlier than 1 ns before a capture edge fails as well.
  wire        capture_clock = dut.u_ingress_sample_wide_0__reg.CLK;
  wire [31:0] captured_wide = {
    dut.u_ingress_sample_wide_31__reg.Q, dut.u_ingress_sample_wide_30__reg.Q,
    dut.u_ingress_sample_wide_29__reg.Q, dut.u_ingress_sample_wide_28__reg.Q,
    dut.u_ingress_sample_wide_27__reg.Q, dut.u_ingress_sample_wide_26__reg.Q,
    dut.u_ingress_sample_wide_25__reg.Q, dut.u_ingress_sample_wide_24__reg.Q,
    dut.u_ingress_sample_wide_23__reg.Q, dut.u_ingress_sample_wide_22__reg.Q,
    dut.u_ingress_sample_wide_21__reg.Q, dut.u_ingress_sample_wide_20__reg.Q,
    dut.u_ingress_sample_wide_19__reg.Q, dut.u_ingress_sample_wide_18__reg.Q,
    dut.u_ingress_sample_wide_17__reg.Q, dut.u_ingress_sample_wide_16__reg.Q,
    dut.u_ingress_sample_wide_15__reg.Q, dut.u_ingress_sample_wide_14__reg.Q,
    dut.u_ingress_sample_wide_13__reg.Q, dut.u_ingress_sample_wide_12__reg.Q,
    dut.u_ingress_sample_wide_11__reg.Q, dut.u_ingress_sample_wide_10__reg.Q,
    dut.u_ingress_sample_wide_9__reg.Q, dut.u_ingress_sample_wide_8__reg.Q,
    dut.u_ingress_sample_wide_7__reg.Q, dut.u_ingress_sample_wide_6__reg.Q,
    dut.u_ingress_sample_wide_5__reg.Q, dut.u_ingress_sample_wide_4__reg.Q,
    dut.u_ingress_sample_wide_3__reg.Q, dut.u_ingress_sample_wide_2__reg.Q,
    dut.u_ingress_sample_wide_1__reg.Q, dut.u_ingress_sample_wide_0__reg.Q
  };
  wire [13:0] captured_narrow = {
    dut.u_ingress_sample_narrow_13__reg.Q, dut.u_ingress_sample_narrow_12__reg.Q,
    dut.u_ingress_sample_narrow_11__reg.Q, dut.u_ingress_sample_narrow_10__reg.Q,
    dut.u_ingress_sample_narrow_9__reg.Q, dut.u_ingress_sample_narrow_8__reg.Q,
    dut.u_ingress_sample_narrow_7__reg.Q, dut.u_ingress_sample_narrow_6__reg.Q,
    dut.u_ingress_sample_narrow_5__reg.Q, dut.u_ingress_sample_narrow_4__reg.Q,
    dut.u_ingress_sample_narrow_3__reg.Q, dut.u_ingress_sample_narrow_2__reg.Q,
    dut.u_ingress_sample_narrow_1__reg.Q, dut.u_ingress_sample_narrow_0__reg.Q
  };

  bit  captures_started = 1'b0;
  int  captures_checked = 0;
  real capture_read_time = 0.0;
  real capture_first_change = 1.0e12;

  always @(captured_wide or captured_narrow)
    if (capture_first_change > 1.0e11)
      capture_first_change = $realtime;

  function automatic logic [47:0] driven_sample(input int index);
    return (index < sample_count) ? samples[index] : 48'd0;
  endfunction

  always @(posedge capture_clock) begin
    logic [47:0] taken;
    logic [47:0] expected;
    if (adc_running && !failed) begin
      if (captures_started && capture_first_change < $realtime - 1.0)
        fail($sformatf("capture registers changed %0.3f ns after capture %0d, %0.3f ns before the next",
                       capture_first_change - capture_read_time + 3.0, captures_checked,
                       $realtime - capture_first_change));
      #3.0;
      capture_read_time = $realtime;
      capture_first_change = 1.0e12;
      taken = {2'b00, captured_narrow[13:12], captured_wide[31:12], captured_narrow[11:0],
               captured_wide[11:0]};
      expected = driven_sample(captures_checked);
      if (captures_started && taken !== expected)
        fail($sformatf("capture %0d took 0x%012h, the sample driven in that place is 0x%012h",
                       captures_checked + 1, taken, expected));
      if (captures_started || (samples_driven > 0 && taken === expected)) begin
        captures_started = 1'b1;
        captures_checked++;
      end
    end
  end

  // ===========================================================================
  // Point stream sink and record checker
  // ===========================================================================

  int  records_received = 0;

  always @(posedge fabric_clock) begin
    if (pt_valid === 1'b1 && pt_ready && !failed) begin
      if (records_received >= record_count)
        fail($sformatf("record %0d (0x%016h) is more than the %0d expected", records_received + 1,
                       pt_data, record_count));
      else if (pt_data !== records[records_received][63:0])
        fail($sformatf("record %0d received is 0x%016h, expected 0x%016h", records_received + 1,
                       pt_data, records[records_received][63:0]));
      records_received++;
    end else if (pulse_check && pt_valid !== 1'b0 && pt_valid !== 1'b1) begin
      fail("pt_valid is unknown");
    end
  end

  // ===========================================================================
  // Event engine
  // ===========================================================================

  function automatic bit is_bus_event(input int index);
    logic [7:0] kind;
    kind = events[index][63:56];
    return kind == KIND_WRITE || kind == KIND_WRITE_ERROR || kind == KIND_READ || kind == KIND_RATE;
  endfunction

  function automatic bit event_due(input int index);
    return events[index][95:64] == 0 || samples_driven > events[index][95:64];
  endfunction

  // A refused RATE write asks for the rate not in force, so that taking it
  // would show in the read-back and in the clocks.
  task automatic add_transfer(input int index);
    logic [7:0] kind;
    kind = events[index][63:56];
    if (batch_size >= MAX_BATCH)
      fail("too many transfers due at once");
    batch_write[batch_size] = (kind != KIND_READ);
    batch_addr[batch_size]  = (kind == KIND_RATE) ? ADDR_RATE : events[index][55:44];
    batch_data[batch_size]  = (kind == KIND_RATE) ? {31'd0, events[index][0]} : events[index][31:0];
    batch_error[batch_size] = (kind == KIND_WRITE_ERROR);
    batch_check[batch_size] = (kind == KIND_READ);
    batch_event[batch_size] = index + 1;
    if (kind == KIND_WRITE_ERROR && events[index][43:32] != 12'd0)
      fail($sformatf("event %0d: refused transfer with parameters 0x%03h", index + 1, events[index][43:32]));
    if (kind == KIND_READ && events[index][32])
      fail($sformatf("event %0d: half-word read", index + 1));
    if (kind == KIND_WRITE_ERROR && batch_addr[batch_size] == ADDR_RATE)
      batch_data[batch_size][0] = ~events[index][0];
    batch_size++;
  endtask

  function automatic bit switch_pending();
    for (int i = 0; i < WATCHES; i++)
      if (watch_pending[i])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic end_of_run(input int index);
    real drain_start;
    if (index != event_count - 1)
      fail($sformatf("event %0d: events follow the end of run", index + 1));

    while (records_received < record_count || switch_pending())
      fabric_cycle();
    drain_start = $realtime;
    while ($realtime - drain_start < DRAIN_QUIET_NS)
      fabric_cycle();

    batch_size = 0;
    for (int i = 0; i < 6; i++) begin
      batch_write[i] = 1'b0;
      batch_addr[i]  = ADDR_COUNTERS + 12'(4 * i);
      batch_data[i]  = counters[i][31:0];
      batch_error[i] = 1'b0;
      batch_check[i] = 1'b1;
      batch_event[i] = index + 1;
      batch_size++;
    end
    ahb_run();

    // Compared just after a capture, because a sample driven between a
    // capture edge and the read 3 ns later would otherwise count as a second
    // one in flight.
    @(posedge capture_clock);
    #3.5;
    if (!captures_started || captures_checked < samples_driven - 1)
      fail($sformatf("%0d of %0d driven samples seen in the capture registers", captures_checked,
                     samples_driven));
    if (switches == 0 || refused_writes == 0)
      fail($sformatf("%0d switches and %0d refused writes, the case needs both", switches, refused_writes));
    for (int i = 0; i < WATCHES; i++)
      if (watch_edges[i] < 100)
        fail($sformatf("%s toggled only %0d times", watch_name[i], watch_edges[i]));

    for (int i = 0; i < WATCHES; i++) begin
      $display("FIGURE %s_steady_min_high %0.3f ns", watch_name[i], watch_steady_high[i]);
      $display("FIGURE %s_steady_min_low %0.3f ns", watch_name[i], watch_steady_low[i]);
      $display("FIGURE %s_switch_min_high %0.3f ns", watch_name[i], watch_switch_high[i]);
      $display("FIGURE %s_switch_min_low %0.3f ns", watch_name[i], watch_switch_low[i]);
      $display("FIGURE %s_switch_max %0.3f ns", watch_name[i], watch_switch_max[i]);
    end
    $display("FIGURE unknown_clocks_at_power_on %0d count", unknown_at_power_on);
    $display("FIGURE pulses_below_limit %0d count", pulse_misses);
    $display("FIGURE switches %0d count", switches);
    $display("FIGURE refused_writes %0d count", refused_writes);
    $display("FIGURE records_checked %0d count", records_received);
    $display("FIGURE samples_driven %0d count", samples_driven);
    $display("FIGURE samples_captured_in_order %0d count", captures_checked);
    if (pulse_misses > 0)
      fail($sformatf("%0d pulses below the limit, first %s", pulse_misses, first_miss));
    if (!failed) begin
      passed = 1'b1;
      $display("TIMED-SWITCH PASS");
      $finish;
    end
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin : main
    int         index;
    logic [7:0] kind;

    load_case();
    run_limit_ns = 20.0 * real'(sample_count + 4096) * 1.25 + 50000.0;

    // power-on reset
    #1;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_fab_n = 1'b0;
    repeat (16)
      fabric_cycle();
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_fab_n = 1'b1;
    for (int m = 0; m < 2; m++)
      if (!mux_known[m])
        fail($sformatf("the power-on reset never reached both enable flops of %s", mux_name(m)));
    repeat (4)
      fabric_cycle();
    pulse_check = 1'b1;
    repeat (76)
      fabric_cycle();

    index = 0;
    while (index < event_count) begin
      if (!adc_running && events[index][95:64] != 0) begin
        repeat (4)
          fabric_cycle();
        adc_running = 1'b1;
        fabric_cycle();
      end

      while (!event_due(index))
        fabric_cycle();
      kind = events[index][63:56];

      if (is_bus_event(index)) begin
        batch_size = 0;
        while (index < event_count && is_bus_event(index) && event_due(index)) begin
          add_transfer(index);
          index++;
        end
        ahb_run();
        continue;
      end

      if (kind == KIND_END) begin
        end_of_run(index);
        index = event_count;
      end else begin
        fail($sformatf("event %0d: kind 0x%02h is not run by this testbench", index + 1, kind));
      end
      index++;
    end

    if (!passed)
      fail("events.hex has no end-of-run event");
  end

endmodule
