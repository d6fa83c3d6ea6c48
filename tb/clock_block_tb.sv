// =============================================================================
// clock_block_tb.sv : rate switching and scan clocking of rve_clocks
// =============================================================================

`timescale 1ns/1fs

module clock_block_tb;

  // ===========================================================================
  // Clock sources
  // ===========================================================================

  localparam int CORE        = 0;
  localparam int SAMPLE_FAST = 1;
  localparam int SAMPLE_SLOW = 2;
  localparam int FABRIC      = 3;

  localparam int RUNNING = 0;
  localparam int LOW     = 1;
  localparam int HIGH    = 2;

  localparam real SCAN_HALF      = 20.0;
  localparam real TOLERANCE      = 0.0005;
  localparam int  PHASE_STEPS    = 40;
  localparam real SWITCH_GIVE_UP = 1000.0;
  localparam real WATCHDOG       = 400000.0;

  logic [3:0] source = '0;
  int         state [4];
  real        offset [4];
  int         restart [4];
  bit         ready = 1'b0;

  function automatic real half_period(int index);
    case (index)
      CORE:        return 3.5715;
      SAMPLE_FAST: return 5.0;
      SAMPLE_SLOW: return 10.0;
      default:     return 6.25;
    endcase
  endfunction

  function automatic string state_name(int value);
    case (value)
      RUNNING: return "running";
      LOW:     return "low";
      default: return "high";
    endcase
  endfunction

  // A restart takes effect at the end of the current period, so a stopped
  // clock ends on a whole low phase and a restarted one begins after its
  // offset with a rising edge.
  for (genvar index = 0; index < 4; index++) begin : g_source
    always begin : generator
      int seen;
      wait (ready);
      seen = restart[index];
      if (state[index] == RUNNING) begin
        #(offset[index]);
        while (restart[index] == seen) begin
          source[index] = 1'b1;
          #(half_period(index));
          source[index] = 1'b0;
          #(half_period(index));
        end
      end else begin
        source[index] = (state[index] == HIGH);
        wait (restart[index] != seen);
      end
    end
  end

  task automatic set_clock(int index, int value, real delay);
    state[index]  = value;
    offset[index] = delay;
    restart[index]++;
  endtask

  // ===========================================================================
  // Clock block
  // ===========================================================================

  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic rst_core_n = 1'bx;
  logic rst_smp_n = 1'bx;
  logic rst_fab_n = 1'bx;
  logic rate_write = 1'b0;
  logic rate_write_slow = 1'b0;
  logic rate_slow;
  logic rate_busy;
  logic core_on_slow;
  logic smp_on_slow;
  logic core_clk;
  logic smp_clk;
  logic fab_clk;
  logic adc_clk;
  logic core_rst_n;
  logic smp_rst_n;
  logic fab_rst_n;
  logic keep_rst_n;

  rve_clocks dut (
    .clk_core        (source[CORE]),
    .clk_smp_f       (source[SAMPLE_FAST]),
    .clk_smp_s       (source[SAMPLE_SLOW]),
    .clk_fab         (source[FABRIC]),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .rst_core_n      (rst_core_n),
    .rst_smp_n       (rst_smp_n),
    .rst_fab_n       (rst_fab_n),
    .rate_write      (rate_write),
    .rate_write_slow (rate_write_slow),
    .rate_slow       (rate_slow),
    .rate_busy       (rate_busy),
    .core_on_slow    (core_on_slow),
    .smp_on_slow     (smp_on_slow),
    .core_clk        (core_clk),
    .smp_clk         (smp_clk),
    .fab_clk         (fab_clk),
    .adc_clk         (adc_clk),
    .core_rst_n      (core_rst_n),
    .smp_rst_n       (smp_rst_n),
    .fab_rst_n       (fab_rst_n),
    .keep_rst_n      (keep_rst_n)
  );

  // ===========================================================================
  // Failures
  // ===========================================================================

  int errors = 0;

  function automatic string now();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL at %s: %s", now(), message);
    end
  endtask

  initial begin
    #(WATCHDOG);
    fail($sformatf("watchdog, the sequence did not finish within %0.0f ns", WATCHDOG));
    $display("CLOCK-BLOCK FAIL: %0d failed checks", errors);
    $fatal(1);
  end

  // ===========================================================================
  // Unknown outputs
  // ===========================================================================

  // Armed 1 ns after the power-on reset (core and fabric resets together) is
  // first asserted, and kept armed to the end.
  bit   watching = 1'b0;
  wire [11:0] observed = {core_clk, smp_clk, fab_clk, adc_clk, rate_slow, rate_busy, core_on_slow,
                          smp_on_slow, core_rst_n, smp_rst_n, fab_rst_n, keep_rst_n};

  always @(observed or watching) begin
    if (watching && $isunknown(observed)) begin
      fail($sformatf("unknown output: clocks %b%b%b%b, rate_slow %b, rate_busy %b, on_slow %b%b, resets %b%b%b%b",
                     core_clk, smp_clk, fab_clk, adc_clk, rate_slow, rate_busy, core_on_slow, smp_on_slow,
                     core_rst_n, smp_rst_n, fab_rst_n, keep_rst_n));
    end
  end

  // ===========================================================================
  // Pulse widths at the mux outputs
  // ===========================================================================

  // core_clk, smp_clk and adc_clk
  wire [2:0] muxed = {adc_clk, smp_clk, core_clk};

  bit  measuring = 1'b0;
  bit  applied_slow = 1'b0;
  real last_edge [3];
  real shortest [3];
  int  rising [3];
  bit  switch_pending [3];
  real switch_start;
  real switch_time [3];
  real longest_switch [3];

  function automatic string output_name(int index);
    case (index)
      0:       return "core_clk";
      1:       return "smp_clk";
      default: return "adc_clk";
    endcase
  endfunction

  // High phase of the fast or slow input of the mux behind an output
  function automatic real high_phase(int index, bit slow);
    if (index == 0) begin
      return slow ? 2.0 * half_period(CORE) : half_period(CORE);
    end
    return slow ? half_period(SAMPLE_SLOW) : half_period(SAMPLE_FAST);
  endfunction

  // Eight periods of the slower input
  function automatic real switch_limit(int index);
    return (index == 0) ? 8.0 * 4.0 * half_period(CORE) : 8.0 * 2.0 * half_period(SAMPLE_SLOW);
  endfunction

  function automatic bit near(real width, real expected);
    return (width > expected - TOLERANCE) && (width < expected + TOLERANCE);
  endfunction

  // Every pulse is at least the faster input's half period. Every high pulse
  // is also one whole high phase of one input, so an output that passes both
  // inputs at once, or cuts a phase short, fails here even where the merged
  // pulse is long.
  task automatic measure(int index, bit high, real width, real began);
    string level = high ? "high" : "low";
    if (width < shortest[index]) begin
      shortest[index] = width;
    end
    if (width < high_phase(index, 1'b0) - TOLERANCE) begin
      fail($sformatf("%s %s pulse of %0.4f ns from %0.3f ns, shorter than %0.4f ns",
                     output_name(index), level, width, began, high_phase(index, 1'b0)));
    end
    if (!high) begin
      return;
    end
    if (!near(width, high_phase(index, 1'b0)) && !near(width, high_phase(index, 1'b1))) begin
      fail($sformatf("%s high pulse of %0.4f ns from %0.3f ns is no whole high phase of either input",
                     output_name(index), width, began));
    end else if (switch_pending[index]) begin
      if (near(width, high_phase(index, applied_slow))) begin
        switch_pending[index] = 1'b0;
        switch_time[index] = began - switch_start;
      end
    end else if (!near(width, high_phase(index, applied_slow))) begin
      fail($sformatf("%s high pulse of %0.4f ns from %0.3f ns while the %s rate is applied",
                     output_name(index), width, began, applied_slow ? "slow" : "fast"));
    end
  endtask

  for (genvar index = 0; index < 3; index++) begin : g_monitor
    always @(muxed[index]) begin
      if (muxed[index] === 1'b1) begin
        rising[index]++;
      end
      if (!measuring || $isunknown(muxed[index])) begin
        last_edge[index] = -1.0;
      end else begin
        if (last_edge[index] >= 0.0) begin
          measure(index, muxed[index] == 1'b0, $realtime - last_edge[index], last_edge[index]);
        end
        last_edge[index] = $realtime;
      end
    end
  end

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic stop_clocks();
    for (int index = 0; index < 4; index++) begin
      set_clock(index, LOW, 0.0);
    end
    #(4.0 * half_period(SAMPLE_SLOW));
  endtask

  function automatic real wrapped(real value, real period);
    real result = value;
    while (result >= period) begin
      result -= period;
    end
    return result;
  endfunction

  // The inputs restart together after the power-on reset is asserted, each
  // with its own delay. The sample clocks share a PLL, so clk_smp_s keeps the
  // given phase against clk_smp_f.
  task automatic power_on(real core_delay, real sample_delay, real sample_phase);
    measuring = 1'b0;
    rst_core_n = 1'b0;
    rst_smp_n  = 1'b0;
    rst_fab_n  = 1'b0;
    #1.0;
    watching = 1'b1;
    stop_clocks();
    applied_slow = 1'b0;
    set_clock(CORE, RUNNING, core_delay);
    set_clock(SAMPLE_FAST, RUNNING, sample_delay);
    set_clock(SAMPLE_SLOW, RUNNING, sample_delay + sample_phase);
    set_clock(FABRIC, RUNNING, 0.0);
    #30.0;
    measuring  = 1'b1;
    rst_smp_n  = 1'b1;
    rst_core_n = 1'b1;
    rst_fab_n  = 1'b1;

    #200.0;
    for (int index = 0; index < 3; index++) begin
      rising[index] = 0;
    end
    #100.0;
    if (rising[0] < 10 || rising[1] < 8 || rising[2] < 8) begin
      fail($sformatf("after the power-on reset only %0d, %0d and %0d rising edges in 100 ns at core_clk, smp_clk, adc_clk",
                     rising[0], rising[1], rising[2]));
    end
    if ({core_rst_n, smp_rst_n, fab_rst_n, keep_rst_n} !== 4'b1111) begin
      fail($sformatf("domain resets still asserted 300 ns after release: %b%b%b%b",
                     core_rst_n, smp_rst_n, fab_rst_n, keep_rst_n));
    end
    if ({rate_slow, rate_busy, core_on_slow, smp_on_slow} !== 4'b0000) begin
      fail($sformatf("after the power-on reset rate_slow %b rate_busy %b core_on_slow %b smp_on_slow %b",
                     rate_slow, rate_busy, core_on_slow, smp_on_slow));
    end
  endtask

  // A reset of one domain alone leaves the rate and both muxes running.
  task automatic lone_reset(string name);
    case (name)
      "rst_core_n": rst_core_n = 1'b0;
      "rst_fab_n":  rst_fab_n  = 1'b0;
      default:      rst_smp_n  = 1'b0;
    endcase
    for (int index = 0; index < 3; index++) begin
      rising[index] = 0;
    end
    #100.0;
    if (rising[0] < 6 || rising[1] < 4) begin
      fail($sformatf("%s alone stopped a mux: %0d core_clk and %0d smp_clk rising edges in 100 ns",
                     name, rising[0], rising[1]));
    end
    if (rate_slow !== applied_slow || keep_rst_n !== 1'b1) begin
      fail($sformatf("%s alone changed rate_slow to %b or keep_rst_n to %b", name, rate_slow, keep_rst_n));
    end
    rst_core_n = 1'b1;
    rst_smp_n  = 1'b1;
    rst_fab_n  = 1'b1;
    #100.0;
    if ({core_rst_n, smp_rst_n, fab_rst_n} !== 3'b111) begin
      fail($sformatf("%s alone: domain resets %b%b%b 100 ns after release", name, core_rst_n, smp_rst_n, fab_rst_n));
    end
  endtask

  // ===========================================================================
  // Rate switches
  // ===========================================================================

  int  switches = 0;

  task automatic write_rate(bit slow, output real taken);
    @(negedge fab_clk);
    rate_write      = 1'b1;
    rate_write_slow = slow;
    @(posedge fab_clk);
    taken = $realtime;
    #0.5;
    rate_write = 1'b0;
  endtask

  // The switch starts at the fabric edge that takes the write and is done at
  // the rising edge of the first high pulse at the new rate. A second write
  // while busy must change nothing.
  task automatic switch_rate(bit slow);
    real   taken;
    real   refused;
    string rate = slow ? "slow" : "fast";

    write_rate(slow, taken);
    switch_start = taken;
    applied_slow = slow;
    for (int index = 0; index < 3; index++) begin
      switch_pending[index] = 1'b1;
    end
    if (rate_slow !== slow || rate_busy !== 1'b1) begin
      fail($sformatf("write of the %s rate read back rate_slow %b rate_busy %b", rate, rate_slow, rate_busy));
    end

    repeat (2) @(posedge fab_clk);
    if (rate_busy !== 1'b1) begin
      fail($sformatf("rate_busy %b two fabric cycles into the switch to %s", rate_busy, rate));
    end
    write_rate(!slow, refused);
    if (rate_slow !== slow) begin
      fail($sformatf("write while busy changed rate_slow to %b", rate_slow));
    end

    while ((switch_pending[0] || switch_pending[1] || switch_pending[2] || rate_busy !== 1'b0) &&
           $realtime - taken < SWITCH_GIVE_UP) begin
      #1.0;
    end
    for (int index = 0; index < 3; index++) begin
      if (switch_pending[index]) begin
        fail($sformatf("no %s high pulse at the %s rate within %0.0f ns of the write",
                       output_name(index), rate, SWITCH_GIVE_UP));
      end else if (switch_time[index] > switch_limit(index) + TOLERANCE) begin
        fail($sformatf("%s switch to %s took %0.3f ns, limit %0.3f ns",
                       output_name(index), rate, switch_time[index], switch_limit(index)));
      end else if (switch_time[index] > longest_switch[index]) begin
        longest_switch[index] = switch_time[index];
      end
    end
    if (rate_busy !== 1'b0 || core_on_slow !== slow || smp_on_slow !== slow) begin
      fail($sformatf("switch to %s: rate_busy %b core_on_slow %b smp_on_slow %b",
                     rate, rate_busy, core_on_slow, smp_on_slow));
    end
    switches++;

    // Steady pulses at the new rate
    #150.0;
  endtask

  // ===========================================================================
  // Scan clocking
  // ===========================================================================

  bit  scan_checking = 1'b0;
  real scan_edge;
  int  scan_cases = 0;
  string scan_case;

  wire [3:0] roots = {adc_clk, fab_clk, smp_clk, core_clk};

  always @(roots) begin
    if (scan_checking && $realtime != scan_edge) begin
      fail($sformatf("%s: core_clk %b smp_clk %b fab_clk %b adc_clk %b changed with scan_clk steady",
                     scan_case, core_clk, smp_clk, fab_clk, adc_clk));
    end
  end

  task automatic scan_half(logic level);
    scan_clk  = level;
    scan_edge = $realtime;
    repeat (19) begin
      #1.0;
      if (roots !== {4{level}}) begin
        fail($sformatf("%s: scan_clk %b, core_clk %b smp_clk %b fab_clk %b adc_clk %b",
                       scan_case, level, core_clk, smp_clk, fab_clk, adc_clk));
      end
    end
    #1.0;
  endtask

  // Each tree root follows scan_clk over four periods
  task automatic scan_check(string name);
    scan_case = name;
    scan_clk  = 1'b0;
    scan_mode = 1'b1;
    #10.0;
    scan_checking = 1'b1;
    scan_edge = $realtime;
    repeat (4) begin
      scan_half(1'b1);
      scan_half(1'b0);
    end
    scan_checking = 1'b0;
    scan_mode = 1'b0;
    scan_cases++;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    int  states [4];
    real core_delay;
    real sample_delay;
    real sample_phase;

    for (int index = 0; index < 3; index++) begin
      shortest[index] = 1.0e9;
      longest_switch[index] = 0.0;
    end

    // Power-up in scan mode with every functional clock resting high, and
    // the tester's reset asserted and released
    for (int index = 0; index < 4; index++) begin
      state[index] = HIGH;
      offset[index] = 0.0;
      restart[index] = 0;
    end
    scan_mode = 1'b1;
    ready = 1'b1;
    #10.0;
    rst_core_n = 1'b0;
    rst_smp_n  = 1'b0;
    rst_fab_n  = 1'b0;
    #1.0;
    watching = 1'b1;
    #20.0;
    rst_core_n = 1'b1;
    rst_smp_n  = 1'b1;
    rst_fab_n  = 1'b1;
    #10.0;
    scan_check("power-up in scan mode, functional clocks high");

    // Switches both ways, the inputs' phases stepped from one power-on to
    // the next: clk_smp_s against clk_smp_f in 0.5 ns steps over its whole
    // period, and clk_core and the sample clocks against clk_fab.
    for (int step = 0; step < PHASE_STEPS; step++) begin
      core_delay   = wrapped(step * 0.37, 2.0 * half_period(CORE));
      sample_delay = wrapped(step * 0.61, 2.0 * half_period(SAMPLE_FAST));
      sample_phase = step * 0.5;
      power_on(core_delay, sample_delay, sample_phase);
      switch_rate(1'b1);
      if (step == 0) begin
        lone_reset("rst_fab_n");
        lone_reset("rst_core_n");
        lone_reset("rst_smp_n");
      end
      switch_rate(1'b0);
    end

    // Scan mode at either rate with every functional clock running, resting
    // low and resting high
    for (int rate = 0; rate < 2; rate++) begin
      for (int code = 0; code < 81; code++) begin
        states[CORE]        = code % 3;
        states[SAMPLE_FAST] = (code / 3) % 3;
        states[SAMPLE_SLOW] = (code / 9) % 3;
        states[FABRIC]      = (code / 27) % 3;
        power_on(0.0, 0.0, 0.0);
        if (rate == 1) begin
          switch_rate(1'b1);
        end
        measuring = 1'b0;
        for (int index = 0; index < 4; index++) begin
          if (states[index] != RUNNING) begin
            set_clock(index, states[index], 0.0);
          end
        end
        #(4.0 * half_period(SAMPLE_SLOW));
        scan_check($sformatf("scan at the %s rate, clk_core %s, clk_smp_f %s, clk_smp_s %s, clk_fab %s",
                             rate ? "slow" : "fast", state_name(states[CORE]), state_name(states[SAMPLE_FAST]),
                             state_name(states[SAMPLE_SLOW]), state_name(states[FABRIC])));
      end
    end

    $display("switches: %0d, longest %0.3f ns core_clk, %0.3f ns smp_clk, %0.3f ns adc_clk (limits %0.3f and %0.3f ns)",
             switches, longest_switch[0], longest_switch[1], longest_switch[2], switch_limit(0), switch_limit(1));
    $display("shortest pulse: %0.4f ns core_clk, %0.4f ns smp_clk, %0.4f ns adc_clk (limits %0.4f and %0.4f ns)",
             shortest[0], shortest[1], shortest[2], high_phase(0, 1'b0), high_phase(1, 1'b0));
    $display("scan cases: %0d", scan_cases);
    if (errors == 0) begin
      $display("CLOCK-BLOCK PASS");
      $finish;
    end
    $display("CLOCK-BLOCK FAIL: %0d failed checks", errors);
    $fatal(1);
  end

endmodule
