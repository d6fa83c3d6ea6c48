// =============================================================================
// release_faults_tb.sv : domain resets against counters and waiting starts
// =============================================================================

`timescale 1ns / 1ps

module release_faults_tb;

  // ===========================================================================
  // Register map and timing
  // ===========================================================================

  localparam logic [11:0] ADDR_RATE     = 12'h004;
  localparam logic [11:0] ADDR_COUNTERS = 12'h040;

  localparam int CHIRPS    = 0;
  localparam int PAIRS     = 1;
  localparam int DROPPED   = 2;
  localparam int ABORTED   = 3;
  localparam int ZERO_FILL = 4;
  localparam int OVERFLOW  = 5;

  localparam real FAB_PERIOD_NS = 12.5;
  localparam real ADC_OUTPUT_NS = 2.5;
  localparam int  TONE_BIN      = 40;
  localparam int  FIRST_BIN     = 20;
  localparam int  BIN_SPACING   = 14;

  // Fabric cycles after a core reset within which the core counters read zero
  localparam int ZERO_CYCLES = 16;

  // Fabric cycles after a sample reset within which OVERFLOW reads zero
  localparam int OVERFLOW_ZERO_CYCLES = 48;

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
  // Run state and verdict
  // ===========================================================================

  string test_name;
  int    errors = 0;
  int    error_lines = 0;
  bit    rate_slow = 1'b0;

  string counter_names [6] = '{"CHIRPS", "PAIRS", "DROPPED", "ABORTED", "ZERO_FILL", "OVERFLOW"};

  task automatic error(input string reason);
    errors++;
    if (error_lines < 60)
      $display("FAIL: %s", reason);
    error_lines++;
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("RELEASE-FAULTS PASS");
    else
      $display("RELEASE-FAULTS FAIL: %0d errors in run %s", errors, test_name);
    $finish;
  endtask

  // Setup faults end the run at once, because nothing after them means
  // anything.
  task automatic abandon(input string reason);
    $display("FAIL: %s", reason);
    $display("RELEASE-FAULTS FAIL: setup of run %s", test_name);
    $finish;
  endtask

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real core_period = 7.143;

  initial begin : core_clock
    real high_ns;
    high_ns = real'($rtoi(core_period * 500.0)) / 1000.0;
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

  task automatic fabric_cycles(input int count);
    repeat (count)
      @(posedge clk_fab);
    #1;
  endtask

  function automatic real core_cycle_ns();
    return rate_slow ? 2.0 * core_period : core_period;
  endfunction

  function automatic real sample_period_ns();
    return rate_slow ? 20.0 : 10.0;
  endfunction

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  initial begin : watchdog
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = 2000.0;
    #(limit_us * 1000.0);
    abandon($sformatf("watchdog expired after %0.0f us", limit_us));
  end

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  logic [31:0] read_values [$];
  real         read_times [$];

  task automatic bus_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr  = '0;
  endtask

  // Reads back to back. Each value is stored with the time of the clock edge
  // that ends its data phase.
  task automatic read_words(input logic [11:0] addresses [$]);
    int issued;
    int active;

    read_values.delete();
    read_times.delete();
    issued = 0;
    active = -1;
    #1;
    while (issued < addresses.size() || active >= 0) begin
      if (issued < addresses.size()) begin
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b0;
        ahb_haddr  = addresses[issued];
      end else begin
        bus_idle();
      end
      @(posedge clk_fab);
      if (ahb_hreadyout) begin
        if (active >= 0) begin
          if (ahb_hresp)
            error($sformatf("read of 0x%03h got an ERROR response", addresses[active]));
          read_values.push_back(ahb_hrdata);
          read_times.push_back($realtime);
          active = -1;
        end
        if (issued < addresses.size()) begin
          active = issued;
          issued++;
        end
      end
      #1;
    end
    bus_idle();
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data);
    #1;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr  = address;
    @(posedge clk_fab);
    while (!ahb_hreadyout)
      @(posedge clk_fab);
    #1;
    bus_idle();
    ahb_hwdata = data;
    @(posedge clk_fab);
    while (!ahb_hreadyout)
      @(posedge clk_fab);
    if (ahb_hresp)
      abandon($sformatf("write of 0x%08h to 0x%03h got an ERROR response", data, address));
    #1;
  endtask

  logic [31:0] counter_value [6];

  task automatic read_counters();
    logic [11:0] addresses [$];
    for (int i = 0; i < 6; i++)
      addresses.push_back(ADDR_COUNTERS + 12'(4 * i));
    read_words(addresses);
    for (int i = 0; i < 6; i++)
      counter_value[i] = read_values[i] & 32'h0000_FFFF;
  endtask

  function automatic string counters_text();
    string text;
    text = $sformatf("%s=%0d", counter_names[0], counter_value[0]);
    for (int i = 1; i < 6; i++)
      text = {text, $sformatf(" %s=%0d", counter_names[i], counter_value[i])};
    return text;
  endfunction

  task automatic read_overflow(output logic [31:0] value);
    logic [11:0] addresses [$];
    addresses.push_back(ADDR_COUNTERS + 12'(4 * OVERFLOW));
    read_words(addresses);
    value = read_values[0];
  endtask

  // ===========================================================================
  // ADC model
  // ===========================================================================

  // Planned chirp starts, in sample order. A planned start cuts the chirp
  // being driven.
  int plan_index [$];
  bit plan_down [$];
  int plan_length [$];
  int plan_tones [$];

  bit  adc_running = 1'b0;
  int  samples_driven = 0;
  int  chirp_position = -1;
  int  chirp_length = 0;
  bit  chirp_down = 1'b0;
  int  chirp_tones = 1;
  real idle_turns = 0.0;

  task automatic plan_chirp(input int index, input bit down, input int length, input int tones = 1);
    plan_index.push_back(index);
    plan_down.push_back(down);
    plan_length.push_back(length);
    plan_tones.push_back(tones);
  endtask

  function automatic int round_to_int(input real value);
    return (value >= 0.0) ? $rtoi(value + 0.5) : -$rtoi(0.5 - value);
  endfunction

  // The reference turns an eighth of a turn per sample, so 512 samples reach
  // the 256 targets of the default step. Each beat tone follows the reference
  // and lands in one bin of both chirps of a pair: TONE_BIN for a chirp of one
  // tone, and bins from FIRST_BIN on, BIN_SPACING apart, for more, which keeps
  // every tone clear of its neighbours' CFAR training bins.
  task automatic drive_sample();
    real pi;
    real ref_turns;
    real beat_turns;
    real beat_amplitude;
    real beat_i;
    real beat_q;
    real sign;
    int  bin;
    bit  start;

    pi = 3.14159265358979;
    start = 1'b0;
    if (plan_index.size() > 0 && plan_index[0] == samples_driven) begin
      void'(plan_index.pop_front());
      chirp_down = plan_down.pop_front();
      chirp_length = plan_length.pop_front();
      chirp_tones = plan_tones.pop_front();
      chirp_position = 0;
      start = 1'b1;
    end

    beat_i = 0.0;
    beat_q = 0.0;
    if (chirp_position >= 0) begin
      sign = chirp_down ? -1.0 : 1.0;
      ref_turns = sign * 0.125 * real'(chirp_position) + 0.3;
      beat_amplitude = (chirp_tones == 1) ? 600.0 : 200.0;
      for (int tone = 0; tone < chirp_tones; tone++) begin
        bin = (chirp_tones == 1) ? TONE_BIN : FIRST_BIN + BIN_SPACING * tone;
        beat_turns = sign * real'(bin) * 0.125 * real'(chirp_position) / 64.0;
        beat_i += beat_amplitude * $cos(2.0 * pi * beat_turns);
        beat_q += beat_amplitude * $sin(2.0 * pi * beat_turns);
      end
      chirp_position++;
      if (chirp_position == chirp_length)
        chirp_position = -1;
    end else begin
      ref_turns = idle_turns;
      idle_turns = idle_turns + 0.01;
    end

    adc_ref_i       = 10'(round_to_int(400.0 * $cos(2.0 * pi * ref_turns)));
    adc_ref_q       = 10'(round_to_int(400.0 * $sin(2.0 * pi * ref_turns)));
    adc_beat_i      = 12'(round_to_int(beat_i));
    adc_beat_q      = 12'(round_to_int(beat_q));
    adc_chirp_start = start;
    adc_chirp_down  = start ? chirp_down : 1'b0;
    samples_driven++;
  endtask

  always @(posedge adc_clk) begin
    if (adc_running) begin
      #(ADC_OUTPUT_NS);
      drive_sample();
    end
  end

  task automatic wait_samples(input int index);
    while (samples_driven < index)
      @(posedge clk_fab);
    #1;
  endtask

  // ===========================================================================
  // Point stream
  // ===========================================================================

  logic [63:0] records [$];
  real         record_times [$];

  always @(posedge clk_fab) begin
    if (pt_valid && pt_ready && rst_fab_n) begin
      records.push_back(pt_data);
      record_times.push_back($realtime);
    end
  end

  function automatic string record_text(input logic [63:0] record);
    string text;
    text = $sformatf("sequence %0d", record[57:50]);
    if (record[63])
      text = {text, " last"};
    if (record[62])
      text = {text, " empty"};
    if (record[61])
      text = {text, " aborted"};
    return {text, $sformatf(" (0x%016h)", record)};
  endfunction

  // ===========================================================================
  // Common steps
  // ===========================================================================

  task automatic power_on_reset();
    #1;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_fab_n = 1'b0;
    fabric_cycles(16);
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_fab_n = 1'b1;
    fabric_cycles(80);
  endtask

  task automatic switch_to_slow();
    logic [11:0] addresses [$];
    logic [31:0] rate;
    write_word(ADDR_RATE, 32'd1);
    addresses.push_back(ADDR_RATE);
    for (int i = 0; i < 40; i++) begin
      fabric_cycles(4);
      read_words(addresses);
      rate = read_values[0];
      if (rate[8] == 1'b0 && rate[17:16] == 2'b11) begin
        rate_slow = 1'b1;
        $display("rate slow at %0.3f ns", $realtime);
        return;
      end
    end
    abandon($sformatf("RATE reads 0x%08h after 160 fabric cycles, slow expected", rate));
  endtask

  // Polls the counters until CHIRPS and PAIRS read the values given.
  task automatic wait_counters(input int chirps, input int pairs, input int limit_cycles);
    for (int waited = 0; waited < limit_cycles; waited += 16) begin
      read_counters();
      if (counter_value[CHIRPS] == chirps && counter_value[PAIRS] == pairs)
        return;
      fabric_cycles(16);
    end
    abandon($sformatf("counters read %s after %0d fabric cycles, CHIRPS=%0d PAIRS=%0d expected",
                      counters_text(), limit_cycles, chirps, pairs));
  endtask

  // ===========================================================================
  // Core counters through a core reset
  // ===========================================================================

  task automatic status_core_reset();
    int          resets;
    int          failed_resets;
    logic [31:0] prior [6];
    logic [11:0] addresses [$];
    real         asserted;
    real         released;
    real         offset;
    real         offset_step;
    bit          align_request;
    real         zero_time [6];
    bit          bad [6];
    string       seen;
    int          zero_cycles;
    int          slowest_zero;
    int          counter;
    logic [31:0] value;

    if (!$value$plusargs("resets=%d", resets))
      resets = 20;
    if (!$value$plusargs("offset_step=%f", offset_step))
      offset_step = 0.625;
    align_request = $test$plusargs("align_request");
    failed_resets = 0;
    slowest_zero = 0;

    for (int i = 0; i < 15; i++)
      for (int j = 0; j < 6; j++)
        addresses.push_back(ADDR_COUNTERS + 12'(4 * j));

    for (int repetition = 0; repetition < resets; repetition++) begin

      // one pair, then the counters
      plan_chirp(samples_driven + 8, 1'b0, 512);
      plan_chirp(samples_driven + 8 + 512, 1'b1, 512);
      wait_samples(samples_driven + 8 + 1024);
      wait_counters(2, 1, 2000);
      read_counters();
      for (int i = 0; i < 6; i++)
        prior[i] = counter_value[i];
      if (prior[CHIRPS] != 2 || prior[PAIRS] != 1)
        abandon($sformatf("reset %0d: counters read %s before the reset", repetition + 1, counters_text()));

      // Reset under back-to-back reads. With align_request each reset comes
      // offset_step later after the fabric raises status_request, so that the
      // resets sweep one status handshake at the slow rate.
      if (align_request)
        @(posedge dut.u_ahb_regs.status_request);
      @(posedge clk_fab);
      offset = 20.0 + offset_step * real'(repetition);
      fork
        read_words(addresses);
        begin
          #(offset);
          rst_core_n = 1'b0;
          asserted = $realtime;
          #700.0;
          rst_core_n = 1'b1;
          released = $realtime;
        end
      join

      // reads against the reset window
      seen = "";
      foreach (bad[i]) begin
        bad[i] = 1'b0;
        zero_time[i] = -1.0;
      end
      for (int i = 0; i < read_values.size(); i++) begin
        counter = i % 6;
        value = read_values[i] & 32'h0000_FFFF;
        if (read_times[i] <= asserted)
          continue;
        if (read_times[i] <= released || counter == OVERFLOW) begin
          if (value != prior[counter] && !bad[counter]) begin
            bad[counter] = 1'b1;
            seen = {seen, $sformatf("; %s=%0d (was %0d) at %0.0f ns", counter_names[counter], value,
                                    prior[counter], read_times[i] - asserted)};
          end
        end else if (value == 0) begin
          if (zero_time[counter] < 0.0)
            zero_time[counter] = read_times[i];
        end else if (value != prior[counter] || zero_time[counter] >= 0.0 ||
                     read_times[i] - released > real'(ZERO_CYCLES) * FAB_PERIOD_NS) begin
          if (!bad[counter]) begin
            bad[counter] = 1'b1;
            seen = {seen, $sformatf("; %s=%0d (was %0d) %0.0f ns after the release", counter_names[counter],
                                    value, prior[counter], read_times[i] - released)};
          end
        end
      end

      zero_cycles = 0;
      for (int i = 0; i < 6; i++)
        if (i != OVERFLOW && prior[i] != 0) begin
          if (zero_time[i] < 0.0) begin
            if (!bad[i]) begin
              bad[i] = 1'b1;
              seen = {seen, $sformatf("; %s never read zero after the release", counter_names[i])};
            end
          end else if ($rtoi((zero_time[i] - released) / FAB_PERIOD_NS + 0.999) > zero_cycles) begin
            zero_cycles = $rtoi((zero_time[i] - released) / FAB_PERIOD_NS + 0.999);
          end
        end
      if (zero_cycles > slowest_zero)
        slowest_zero = zero_cycles;

      if (seen.len() > 0) begin
        failed_resets++;
        error($sformatf("reset %0d at +%0.3f ns: %s", repetition + 1, offset, seen.substr(2, seen.len() - 1)));
      end else begin
        $display("reset %0d at +%0.3f ns: counters kept, zero %0d fabric cycles after the release",
                 repetition + 1, offset, zero_cycles);
      end
      fabric_cycles(80);
    end

    $display("status core reset: %0d of %0d resets failed, core counters zero at most %0d fabric cycles after the release",
             failed_resets, resets, slowest_zero);
  endtask

  // ===========================================================================
  // Sample FIFO read pointer through a core reset
  // ===========================================================================

  // Samples that the ingress takes as lost, from each reset on
  int  lost_samples = 0;
  bit  lost_watch = 1'b0;

  always @(posedge adc_clk) begin
    if (lost_watch && dut.u_ingress.lost === 1'b1) begin
      lost_samples++;
      $display("ingress: sample lost at %0.3f ns, write_next %0d, read pointer seen 0x%03h, hold %0b, full %0b",
               $realtime, dut.u_ingress.write_next, dut.u_ingress.u_read_sync.q, dut.u_ingress.hold,
               dut.u_ingress.full);
    end
  end

  task automatic ingress_core_reset();
    int          resets;
    int          failed_resets;
    int          target;
    int          waited;
    int          lost_before;
    real         offset;
    logic [31:0] prior;
    logic [31:0] current;

    if (!$value$plusargs("resets=%d", resets))
      resets = 128;
    failed_resets = 0;
    read_overflow(prior);
    if (prior != 0)
      abandon($sformatf("OVERFLOW reads %0d before the first reset", prior));

    for (int repetition = 0; repetition < resets; repetition++) begin

      // The core keeps up, so its read pointer trails write_next by a few
      // samples. The cleared pointer reaches the ingress two sample edges
      // after the reset, where write_next reads 256 for a target of 253.
      target = 253 + ((repetition % 4 == 1) ? -1 : (repetition % 4 == 3) ? 1 : 0);
      waited = 0;
      do begin
        @(posedge adc_clk);
        waited++;
        if (waited > 2000)
          abandon($sformatf("reset %0d: write_next never reached %0d", repetition + 1, target));
      end while (dut.u_ingress.write_next != 9'(target));
      offset = 0.5 + real'((repetition * 7) % 19) * sample_period_ns() / 19.0;
      #(offset);

      lost_before = lost_samples;
      lost_watch = 1'b1;
      `ifdef RVE_SYNC_SKEW
      rve_sync_skew_trace::enabled = 1'b1;
      `endif
      rst_core_n = 1'b0;
      #(4.0 * sample_period_ns());
      `ifdef RVE_SYNC_SKEW
      rve_sync_skew_trace::enabled = 1'b0;
      `endif
      #(300.0 - 4.0 * sample_period_ns());
      rst_core_n = 1'b1;
      fabric_cycles(40);
      lost_watch = 1'b0;

      read_overflow(current);
      if (current != prior) begin
        failed_resets++;
        error($sformatf("reset %0d (write_next %0d, +%0.3f ns): OVERFLOW=%0d (was %0d), no sample was lost at a full FIFO",
                        repetition + 1, target, offset, current, prior));
      end else begin
        $display("reset %0d (write_next %0d, +%0.3f ns): OVERFLOW=%0d kept", repetition + 1, target, offset,
                 current);
      end
      if (lost_samples != lost_before)
        $display("reset %0d: the ingress took %0d samples as lost", repetition + 1, lost_samples - lost_before);
      prior = current;
      fabric_cycles(16);
    end

    $display("ingress core reset: %0d of %0d resets counted OVERFLOW", failed_resets, resets);
  endtask

  // ===========================================================================
  // OVERFLOW through a sample reset
  // ===========================================================================

  // Waits until OVERFLOW reads one value four times over 64 fabric cycles.
  task automatic settled_overflow(output logic [31:0] value);
    logic [31:0] last;
    int          same;
    same = 0;
    read_overflow(last);
    for (int i = 0; i < 400 && same < 4; i++) begin
      fabric_cycles(16);
      read_overflow(value);
      same = (value == last) ? same + 1 : 0;
      last = value;
    end
    if (same < 4)
      abandon($sformatf("OVERFLOW still counting at %0d", value));
  endtask

  task automatic overflow_sample_reset();
    int          resets;
    int          failed_resets;
    int          first;
    int          spacing;
    real         offset;
    real         asserted;
    real         released;
    real         zero_time;
    logic [31:0] held;
    logic [31:0] value;
    logic [11:0] addresses [$];
    string       seen;
    string       torn_seen;
    int          torn;
    int          zero_cycles;
    int          slowest_zero;

    if (!$value$plusargs("resets=%d", resets))
      resets = 8;
    failed_resets = 0;
    slowest_zero = 0;
    for (int i = 0; i < 112; i++)
      addresses.push_back(ADDR_COUNTERS + 12'(4 * OVERFLOW));

    for (int repetition = 0; repetition < resets; repetition++) begin

      // A start 12 to 40 samples after an opening start waits past the
      // FIFO's room. The FIFO then drains and OVERFLOW stays put.
      spacing = 12 + (repetition * 4) % 29;
      first = samples_driven + 8;
      plan_chirp(first, 1'b0, 512);
      plan_chirp(first + spacing, 1'b0, 512);
      wait_samples(first + 1200);
      settled_overflow(held);
      if (held == 0)
        abandon($sformatf("reset %0d: OVERFLOW reads 0 after a start %0d samples behind another",
                          repetition + 1, spacing));

      // sample reset under back-to-back reads, at sixteen phases over 20 ns
      @(posedge clk_fab);
      offset = 100.0 + 1.25 * real'((repetition * 7) % 16);
      `ifdef RVE_SYNC_SKEW
      rve_sync_skew_trace::enabled = 1'b1;
      `endif
      fork
        read_words(addresses);
        begin
          #(offset);
          rst_smp_n = 1'b0;
          asserted = $realtime;
          #200.0;
          rst_smp_n = 1'b1;
          released = $realtime;
        end
      join
      `ifdef RVE_SYNC_SKEW
      rve_sync_skew_trace::enabled = 1'b0;
      `endif

      // Only the held value and zero are allowed, the held value until the
      // reset ends and zero from the first zero on.
      seen = "";
      torn_seen = "";
      torn = 0;
      zero_time = -1.0;
      for (int i = 0; i < read_values.size(); i++) begin
        value = read_values[i] & 32'h0000_FFFF;
        if (value != held && value != 0) begin
          torn++;
          if (torn <= 3)
            torn_seen = {torn_seen, $sformatf(", OVERFLOW=%0d at %0.1f ns", value, read_times[i] - asserted)};
        end else if (value == 0 && read_times[i] <= released) begin
          if (zero_time < 0.0)
            seen = {seen, $sformatf("; OVERFLOW=0 %0.1f ns into the reset, %0d kept expected",
                                    read_times[i] - asserted, held)};
          zero_time = read_times[i];
        end else if (value == 0 && zero_time < 0.0) begin
          zero_time = read_times[i];
        end else if (value != 0 && zero_time >= 0.0) begin
          seen = {seen, $sformatf("; OVERFLOW=%0d again %0.1f ns after the release", value,
                                  read_times[i] - released)};
          break;
        end
      end
      if (zero_time < 0.0) begin
        seen = {seen, $sformatf("; OVERFLOW=%0d %0.0f ns after the release, 0 expected", held,
                                read_times[read_times.size() - 1] - released)};
      end else begin
        zero_cycles = $rtoi((zero_time - released) / FAB_PERIOD_NS + 0.999);
        if (zero_cycles > slowest_zero)
          slowest_zero = zero_cycles;
        if (zero_cycles > OVERFLOW_ZERO_CYCLES)
          seen = {seen, $sformatf("; OVERFLOW read 0 only %0d fabric cycles after the release, at most %0d expected",
                                  zero_cycles, OVERFLOW_ZERO_CYCLES)};
      end

      if (torn > 0)
        seen = {$sformatf("; %0d reads neither %0d nor 0%s", torn, held, torn_seen), seen};
      if (seen.len() > 0) begin
        failed_resets++;
        error($sformatf("reset %0d (held %0d, +%0.3f ns): %s", repetition + 1, held, offset,
                        seen.substr(2, seen.len() - 1)));
      end else begin
        $display("reset %0d (held %0d, +%0.3f ns): %0d kept through the reset, 0 %0d fabric cycles after the release",
                 repetition + 1, held, offset, held, zero_cycles);
      end
      fabric_cycles(40);
    end

    $display("overflow sample reset: %0d of %0d resets failed, OVERFLOW zero at most %0d fabric cycles after the release",
             failed_resets, resets, slowest_zero);
  endtask

  // ===========================================================================
  // Point FIFO write side through a fabric reset
  // ===========================================================================

  // A pair of eight tones fills the point FIFO's eight entries
  localparam int PAIR_RECORDS = 8;

  // Core cycles in which the core sees a changed read pointer while the
  // fabric side's flush request has not arrived
  bit         point_watch = 1'b0;
  logic [3:0] point_pointer_before;
  int         point_early = 0;
  int         point_early_taken = 0;

  always @(negedge dut.u_point_fifo.write_clk) begin
    if (point_watch && dut.u_point_fifo.u_write_flush.request_seen === 1'b0 &&
        dut.u_point_fifo.read_gray_seen !== point_pointer_before) begin
      point_early++;
      if (dut.u_point_fifo.write_valid === 1'b1 && dut.u_point_fifo.write_ready === 1'b1)
        point_early_taken++;
      $display("point fifo: read pointer 0x%h (was 0x%h) seen ahead of the flush request at %0.3f ns, write_valid %0b, write_ready %0b",
               dut.u_point_fifo.read_gray_seen, point_pointer_before, $realtime, dut.u_point_fifo.write_valid,
               dut.u_point_fifo.write_ready);
    end
  end

  // The core is stalled at a pair boundary: the point FIFO is full, the
  // record waiting is the first of a pair, and no part of that pair is in.
  function automatic bit stalled_before_pair();
    return dut.u_point_fifo.write_valid === 1'b1 && dut.u_point_fifo.write_ready === 1'b0 &&
           dut.u_point_fifo.pair_begun === 1'b0 && dut.u_point_fifo.write_data[63] === 1'b0 &&
           pt_valid === 1'b1;
  endfunction

  task automatic point_fifo_fabric_reset();
    int          resets;
    int          failed_resets;
    int          early_resets;
    int          first;
    int          waited;
    int          limit_cycles;
    int          start_index;
    int          sent;
    int          early_before;
    int          taken_before;
    real         offset;
    real         reset_ns;
    logic [63:0] presented;
    logic [7:0]  expected_sequence;
    logic [31:0] aborted_before;
    logic [31:0] dropped_before;
    logic [63:0] record;
    string       seen;
    string       early_text;

    if (!$value$plusargs("resets=%d", resets))
      resets = 20;
    failed_resets = 0;
    early_resets = 0;
    pt_ready = 1'b0;

    for (int repetition = 0; repetition < resets; repetition++) begin

      // With pt_ready low the stream output holds the empty record of pair A,
      // which has no tone, and the FIFO's eight entries hold pair B. Pair C
      // then waits with its first record.
      first = samples_driven + 8;
      plan_chirp(first, 1'b0, 512, 0);
      plan_chirp(first + 512, 1'b1, 512, 0);
      plan_chirp(first + 1024, 1'b0, 512, PAIR_RECORDS);
      plan_chirp(first + 1536, 1'b1, 512, PAIR_RECORDS);
      plan_chirp(first + 2048, 1'b0, 512, PAIR_RECORDS);
      plan_chirp(first + 2560, 1'b1, 512, PAIR_RECORDS);
      wait_samples(first + 3072);

      limit_cycles = $rtoi(1800.0 * core_cycle_ns() / FAB_PERIOD_NS);
      waited = 0;
      while (!stalled_before_pair()) begin
        fabric_cycles(1);
        waited++;
        if (waited > limit_cycles)
          abandon($sformatf("reset %0d: the core never stalled before a pair's first record (write_valid %0b, write_ready %0b, pair_begun %0b, pt_valid %0b)",
                            repetition + 1, dut.u_point_fifo.write_valid, dut.u_point_fifo.write_ready,
                            dut.u_point_fifo.pair_begun, pt_valid));
      end
      fabric_cycles(80);
      presented = pt_data;
      if (!stalled_before_pair() || presented[63] !== 1'b1 || presented[61] !== 1'b0)
        abandon($sformatf("reset %0d: the stall is not at a pair boundary, %s presented", repetition + 1,
                          record_text(presented)));
      expected_sequence = presented[57:50] + 8'd2;
      read_counters();
      aborted_before = counter_value[ABORTED];
      dropped_before = counter_value[DROPPED];
      if (dropped_before != 0)
        abandon($sformatf("reset %0d: DROPPED=%0d before the reset", repetition + 1, dropped_before));

      // Fabric reset alone at a phase of the core clock. The core reset has
      // been released since the power-on reset.
      offset = 0.25 + real'((repetition * 7) % 19) * core_cycle_ns() / 19.0;
      reset_ns = 100.0 + 25.0 * real'(repetition % 4);
      start_index = records.size();
      early_before = point_early;
      taken_before = point_early_taken;
      @(posedge clk_core);
      #(offset);
      point_pointer_before = dut.u_point_fifo.read_gray_seen;
      point_watch = 1'b1;
      `ifdef RVE_SYNC_SKEW
      rve_sync_skew_trace::enabled = 1'b1;
      `endif
      rst_fab_n = 1'b0;
      #(6.0 * core_cycle_ns());
      point_watch = 1'b0;
      `ifdef RVE_SYNC_SKEW
      rve_sync_skew_trace::enabled = 1'b0;
      `endif
      #(reset_ns - 6.0 * core_cycle_ns());
      rst_fab_n = 1'b1;

      // Pair C must follow whole, and nothing after it.
      fabric_cycles(4);
      pt_ready = 1'b1;
      waited = 0;
      while (records.size() - start_index < PAIR_RECORDS && waited < limit_cycles) begin
        fabric_cycles(1);
        waited++;
      end
      fabric_cycles(80);
      read_counters();
      pt_ready = 1'b0;

      seen = "";
      sent = records.size() - start_index;
      if (sent != PAIR_RECORDS)
        seen = {seen, $sformatf("; the stream sent %0d records after the fabric reset, pair %0d whole (%0d records) expected",
                                sent, expected_sequence, PAIR_RECORDS)};
      for (int i = start_index; i < records.size(); i++) begin
        record = records[i];
        if (record[57:50] != expected_sequence || record[62:61] != 2'b00 ||
            record[63] != (i - start_index == PAIR_RECORDS - 1)) begin
          seen = {seen, $sformatf("; record %0d after the fabric reset: %s", i - start_index + 1, record_text(record))};
          break;
        end
      end
      if (counter_value[ABORTED] != aborted_before)
        seen = {seen, $sformatf("; ABORTED=%0d (was %0d), pair %0d had not begun at the fabric reset",
                                counter_value[ABORTED], aborted_before, expected_sequence)};
      if (counter_value[DROPPED] != dropped_before)
        seen = {seen, $sformatf("; DROPPED=%0d (was %0d)", counter_value[DROPPED], dropped_before)};

      early_text = "";
      if (point_early != early_before) begin
        early_resets++;
        early_text = $sformatf(", pointer ahead of the request for %0d cycles with %0d records taken",
                               point_early - early_before, point_early_taken - taken_before);
      end
      if (seen.len() > 0) begin
        failed_resets++;
        error($sformatf("reset %0d (+%0.3f ns%s): %s", repetition + 1, offset, early_text,
                        seen.substr(2, seen.len() - 1)));
      end else begin
        $display("reset %0d (+%0.3f ns%s): pair %0d sent whole, ABORTED=%0d kept", repetition + 1, offset,
                 early_text, expected_sequence, counter_value[ABORTED]);
      end
    end

    $display("point fifo fabric reset: %0d of %0d resets cut a pair not begun, pointer ahead of the request in %0d",
             failed_resets, resets, early_resets);
    if (early_resets == 0)
      error("the cleared read pointer never reached the core ahead of the flush request");
  endtask

  // ===========================================================================
  // Waiting start at a sample reset
  // ===========================================================================

  // Polls PAIRS for at most twice the specified latency, then reads the
  // counters once the last pair has settled.
  task automatic settled_counters(input int pairs);
    for (int waited = 0; waited < $rtoi(1800.0 * core_cycle_ns() / FAB_PERIOD_NS); waited += 16) begin
      read_counters();
      if (counter_value[PAIRS] >= pairs)
        break;
      fabric_cycles(16);
    end
    fabric_cycles(200);
    read_counters();
    $display("counters: %s", counters_text());
  endtask

  task automatic waiting_start_discard();
    int          down_length;
    int          reset_after;
    real         release_ns;
    bit          stray_down;
    int          up_first;
    int          down_first;
    int          waiting_first;
    int          chirp_first;
    int          spacing;
    int          lost_lowest;
    int          lost_highest;
    int          pairs_seen [$];
    bit          aborted_seen;
    logic [63:0] record;
    string       text;

    if (!$value$plusargs("down_length=%d", down_length))
      down_length = 15;
    if (!$value$plusargs("reset_after=%d", reset_after))
      reset_after = 15;
    if (!$value$plusargs("release_ns=%f", release_ns))
      release_ns = 30.0;

    // With a down start in place of U2 nothing waits at the reset, and the
    // expected outcome is the same.
    stray_down = $test$plusargs("stray_down");

    // U1, D1 and the waiting start U2
    fabric_cycles(200);
    up_first = samples_driven + 8;
    down_first = up_first + 512;
    waiting_first = down_first + down_length;
    plan_chirp(up_first, 1'b0, 512);
    plan_chirp(down_first, 1'b1, 512);
    plan_chirp(waiting_first, stray_down, 512);

    // sample reset while U2 waits
    while (samples_driven < waiting_first + reset_after + 1)
      @(posedge adc_clk);
    #1;
    rst_smp_n = 1'b0;
    #(release_ns);
    rst_smp_n = 1'b1;

    // P and its down chirp
    chirp_first = samples_driven + 30;
    plan_chirp(chirp_first, 1'b0, 512);
    plan_chirp(chirp_first + 512, 1'b1, 512);
    spacing = chirp_first - down_first;
    lost_lowest = 114 - spacing - 1;
    lost_highest = 114 - spacing + 1;
    text = stray_down ? "a stray down start" : "U2";
    $display("D1 %0d samples, %s %0d samples after D1, reset %0d samples after it for %0.0f ns, P %0d samples after D1",
             down_length, text, down_length, reset_after, release_ns, spacing);
    if (spacing < 63 || spacing > 76)
      abandon($sformatf("P starts %0d samples after D1, outside 63 to 76", spacing));

    // both pairs sent
    wait_samples(chirp_first + 1024);
    settled_counters(2);

    // records
    aborted_seen = 1'b0;
    foreach (records[i]) begin
      record = records[i];
      $display("record %0d at %0.0f ns: %s", i + 1, record_times[i], record_text(record));
      if (record[63])
        pairs_seen.push_back(record[57:50]);
      if (record[61])
        aborted_seen = 1'b1;
    end
    if (!(pairs_seen.size() >= 1 && pairs_seen[0] == 0))
      error("D1's pair (sequence 0) sent no record flagged last");
    if (!(pairs_seen.size() >= 2 && pairs_seen[1] == 1))
      error("P's pair (sequence 1) sent no record flagged last");
    if (pairs_seen.size() > 2 || aborted_seen) begin
      text = "";
      foreach (pairs_seen[i])
        text = {text, $sformatf(" %0d", pairs_seen[i])};
      error($sformatf("pairs ended on the stream:%s, only 0 and 1 expected, none aborted", text));
    end

    // counters
    if (counter_value[OVERFLOW] < lost_lowest || counter_value[OVERFLOW] > lost_highest)
      error($sformatf("OVERFLOW=%0d, expected %0d to %0d (114 - %0d, one either way)", counter_value[OVERFLOW],
                      lost_lowest, lost_highest, spacing));
    if (counter_value[ABORTED] != 0)
      error($sformatf("ABORTED=%0d, expected 0 (U2 ends D1 and opens no chirp)", counter_value[ABORTED]));
    if (counter_value[DROPPED] != 0)
      error($sformatf("DROPPED=%0d, expected 0", counter_value[DROPPED]));
    if (counter_value[PAIRS] != 2)
      error($sformatf("PAIRS=%0d, expected 2 (D1's pair and P's pair)", counter_value[PAIRS]));
    if (counter_value[CHIRPS] != 4)
      error($sformatf("CHIRPS=%0d, expected 4 (U1, D1, P and its down chirp)", counter_value[CHIRPS]));
  endtask

  // A down start D that joins U1's pair waits for its spacing behind the short
  // chirp U1 and is dropped at the reset, so U1's pair is left with no down
  // chirp and the up chirp P drops it.
  task automatic waiting_down_discard();
    int          up_length;
    int          reset_after;
    real         release_ns;
    int          up_first;
    int          down_first;
    int          chirp_first;
    int          spacing;
    int          lost_lowest;
    int          lost_highest;
    int          pairs_seen [$];
    int          other_records;
    bit          aborted_seen;
    logic [63:0] record;
    string       text;

    if (!$value$plusargs("up_length=%d", up_length))
      up_length = 40;
    if (!$value$plusargs("reset_after=%d", reset_after))
      reset_after = 20;
    if (!$value$plusargs("release_ns=%f", release_ns))
      release_ns = 30.0;

    // U1 and the waiting down start D
    fabric_cycles(200);
    up_first = samples_driven + 8;
    down_first = up_first + up_length;
    plan_chirp(up_first, 1'b0, up_length);
    plan_chirp(down_first, 1'b1, 512);

    // sample reset while D waits
    while (samples_driven < down_first + reset_after + 1)
      @(posedge adc_clk);
    #1;
    rst_smp_n = 1'b0;
    #(release_ns);
    rst_smp_n = 1'b1;

    // P and its down chirp
    chirp_first = samples_driven + 30;
    plan_chirp(chirp_first, 1'b0, 512);
    plan_chirp(chirp_first + 512, 1'b1, 512);
    spacing = chirp_first - up_first;
    lost_lowest = 114 - spacing - 1;
    lost_highest = 114 - spacing + 1;
    $display("U1 %0d samples, D at its end, reset %0d samples after D for %0.0f ns, P %0d samples after U1",
             up_length, reset_after, release_ns, spacing);
    if (spacing < 60 || spacing > 105)
      abandon($sformatf("P starts %0d samples after U1, outside 60 to 105", spacing));

    // P's pair sent
    wait_samples(chirp_first + 1024);
    settled_counters(1);

    // records
    aborted_seen = 1'b0;
    other_records = 0;
    foreach (records[i]) begin
      record = records[i];
      $display("record %0d at %0.0f ns: %s", i + 1, record_times[i], record_text(record));
      if (record[57:50] != 8'd1)
        other_records++;
      if (record[63])
        pairs_seen.push_back(record[57:50]);
      if (record[61])
        aborted_seen = 1'b1;
    end
    if (records.size() == 0)
      error("no record on the stream, P's pair (sequence 1) expected");
    if (other_records > 0)
      error($sformatf("%0d records of a sequence other than 1 (U1's pair 0 is dropped)", other_records));
    if (pairs_seen.size() != 1 || aborted_seen) begin
      text = "";
      foreach (pairs_seen[i])
        text = {text, $sformatf(" %0d", pairs_seen[i])};
      if (pairs_seen.size() == 0)
        text = " none";
      error($sformatf("pairs ended on the stream:%s, only 1 expected, none aborted", text));
    end

    // counters
    if (counter_value[OVERFLOW] < lost_lowest || counter_value[OVERFLOW] > lost_highest)
      error($sformatf("OVERFLOW=%0d, expected %0d to %0d (114 - %0d, one either way)", counter_value[OVERFLOW],
                      lost_lowest, lost_highest, spacing));
    if (counter_value[ABORTED] != 0)
      error($sformatf("ABORTED=%0d, expected 0 (D ends U1 and opens no chirp)", counter_value[ABORTED]));
    if (counter_value[DROPPED] != 1)
      error($sformatf("DROPPED=%0d, expected 1 (U1's pair, followed by the up chirp P)", counter_value[DROPPED]));
    if (counter_value[PAIRS] != 1)
      error($sformatf("PAIRS=%0d, expected 1 (P's pair)", counter_value[PAIRS]));
    if (counter_value[CHIRPS] != 3)
      error($sformatf("CHIRPS=%0d, expected 3 (U1, P and its down chirp)", counter_value[CHIRPS]));
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      abandon("no +test given");
    power_on_reset();
    if ($test$plusargs("slow"))
      switch_to_slow();
    fabric_cycles(4);
    adc_running = 1'b1;
    fabric_cycles(100);

    case (test_name)
      "status_core_reset":       status_core_reset();
      "ingress_core_reset":      ingress_core_reset();
      "overflow_sample_reset":   overflow_sample_reset();
      "point_fifo_fabric_reset": point_fifo_fabric_reset();
      "waiting_start_discard":   waiting_start_discard();
      "waiting_down_discard":    waiting_down_discard();
      default:                   abandon({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
