// =============================================================================
// scan_shift_tb.sv : shift a pattern through every scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS     = 24;
  localparam int MAX_CYCLES = 4096;
  localparam int WINDOW     = 64;
  localparam real HALF      = 20.0;

  logic              clk_core = 1'b0;
  logic              clk_smp_f = 1'b0;
  logic              clk_smp_s = 1'b0;
  logic              clk_fab = 1'b0;
  logic              core_running = 1'b0;
  logic              fast_running = 1'b0;
  logic              slow_running = 1'b0;
  logic              fabric_running = 1'b0;
  logic              scan_clk = 1'b0;
  logic              scan_mode = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              adc_clk;
  logic              ahb_hreadyout;
  logic              ahb_hresp;
  logic [31:0]       ahb_hrdata;
  logic [63:0]       pt_data;
  logic              pt_valid;

  int  length [CHAINS];
  bit  pattern [CHAINS][MAX_CYCLES];
  logic captured [CHAINS][MAX_CYCLES];
  int  cycles;
  int  longest;
  int  failed;

  // Each functional clock runs, rests low or rests high, and the tree roots
  // must follow scan_clk alone in every case. The resets stay released
  // because scan mode hands them to the ports.
  always #3.5715 if (core_running) clk_core = ~clk_core;
  always #5.0    if (fast_running) clk_smp_f = ~clk_smp_f;
  always #10.0   if (slow_running) clk_smp_s = ~clk_smp_s;
  always #6.25   if (fabric_running) clk_fab = ~clk_fab;

  margilan_rve dut (
    .clk_core        (clk_core),
    .clk_fab         (clk_fab),
    .rst_core_n      (1'b1),
    .rst_smp_n       (1'b1),
    .rst_fab_n       (1'b1),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .clk_smp_f       (clk_smp_f),
    .clk_smp_s       (clk_smp_s),
    .adc_clk         (adc_clk),
    .adc_beat_i      (12'd0),
    .adc_beat_q      (12'd0),
    .adc_ref_i       (10'd0),
    .adc_ref_q       (10'd0),
    .adc_chirp_start (1'b0),
    .adc_chirp_down  (1'b0),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (12'd0),
    .ahb_htrans      (2'd0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hburst      (3'd0),
    .ahb_hprot       (4'd0),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .pt_data         (pt_data),
    .pt_valid        (pt_valid),
    .pt_ready        (1'b1)
  );

  // ===========================================================================
  // Functional clocks, chain lengths and patterns
  // ===========================================================================

  task automatic clock_state(input string name, output logic running, output logic level);
    string format = {name, "=%s"};
    string value;
    if (!$value$plusargs(format, value)) value = "low";
    running = (value == "running");
    level = (value == "high");
    if (!running && value != "low" && value != "high") begin
      $display("SCAN-SHIFT FAIL: +%s=%s is not running, low or high", name, value);
      $finish;
    end
  endtask

  task automatic read_clocks();
    logic running;
    logic level;
    clock_state("core_clock", running, level);
    core_running = running;
    clk_core = level;
    clock_state("fast_clock", running, level);
    fast_running = running;
    clk_smp_f = level;
    clock_state("slow_clock", running, level);
    slow_running = running;
    clk_smp_s = level;
    clock_state("fabric_clock", running, level);
    fabric_running = running;
    clk_fab = level;
  endtask

  task automatic read_lengths();
    int value;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), value) || value < 1) begin
        $display("SCAN-SHIFT FAIL: no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = 2 * longest + WINDOW;
    if (cycles >= MAX_CYCLES) begin
      $display("SCAN-SHIFT FAIL: chain of %0d flops is longer than the testbench holds", longest);
      $finish;
    end
  endtask

  // Runs of one to sixteen equal bits, their lengths drawn from a 16-bit
  // maximal-length sequence seeded per chain, so that a chain read at another
  // port or at a wrong length mismatches. Runs keep the logic behind the flops
  // quieter than random bits, which sets the run time. The bit that ends in
  // the last flop is forced high for the gating check.
  task automatic make_patterns();
    logic [15:0] state;
    bit          value;
    int          cycle;
    int          run;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 16'h0001 + 16'(chain * 16'h0B5D);
      value = chain[0];
      cycle = 0;
      while (cycle < cycles) begin
        run = 1 + state[3:0];
        for (int bit_index = 0; bit_index < run && cycle < cycles; bit_index++) begin
          pattern[chain][cycle] = value;
          cycle++;
        end
        value = ~value;
        repeat (4) state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
      pattern[chain][cycles - length[chain]] = 1'b1;
    end
  endtask

  // ===========================================================================
  // Result per chain
  // ===========================================================================

  // Delay at which the end of the unloaded stream matches the pattern, or 0
  function automatic int measured_length(int chain);
    bit match;
    for (int delay = 1; delay <= cycles - WINDOW; delay++) begin
      match = 1'b1;
      for (int cycle = cycles - WINDOW; cycle <= cycles && match; cycle++) begin
        match = (captured[chain][cycle] === logic'(pattern[chain][cycle - delay]));
      end
      if (match) return delay;
    end
    return 0;
  endfunction

  task automatic check_chain(int chain);
    int mismatches = 0;
    int first = -1;
    int measured;
    string verdict;
    for (int cycle = length[chain]; cycle <= cycles; cycle++) begin
      if (captured[chain][cycle] !== logic'(pattern[chain][cycle - length[chain]])) begin
        mismatches++;
        if (first < 0) first = cycle;
      end
    end
    if (mismatches == 0) begin
      $display("chain %2d  length %4d  PASS", chain, length[chain]);
      return;
    end
    failed++;
    measured = measured_length(chain);
    if (measured > 0) begin
      verdict = $sformatf("measured length %0d against %0d in the report", measured, length[chain]);
    end else begin
      verdict = "no length reproduces the pattern";
    end
    $display("FAIL chain %0d: %0d of %0d bits wrong, first at cycle %0d (expected %b, got %b), %s",
             chain, mismatches, cycles - length[chain] + 1, first,
             pattern[chain][first - length[chain]], captured[chain][first], verdict);
  endtask

  task automatic check_gated(string when, logic [CHAINS-1:0] expected);
    if (scan_out !== expected) begin
      $display("FAIL scan_out %s: %b, expected %b", when, scan_out, expected);
      failed++;
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    int timeout_us;
    if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 1000;
    #(timeout_us * 1000.0);
    $display("SCAN-SHIFT FAIL: simulation did not finish within %0d us", timeout_us);
    $finish;
  end

  initial begin
    failed = 0;
    read_clocks();
    read_lengths();
    make_patterns();

    // Outputs gated low before any shift, chain contents unknown
    #(HALF);
    check_gated("with scan_mode 0 before shift", '0);

    scan_mode = 1'b1;
    scan_en   = 1'b1;
    #(HALF);

    // Shift: drive in the low phase, sample just before each rising edge
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (cycle < cycles) ? pattern[chain][cycle] : 1'b0;
      end
      #(HALF - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain][cycle] = scan_out[chain];
      end
      if (cycle < cycles) begin
        #1.0 scan_clk = 1'b1;
        #(HALF) scan_clk = 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end

    // Every last flop now holds a one
    check_gated("with scan_mode 1 after shift", '1);
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    #(HALF);
    check_gated("with scan_mode 0 after shift", '0);

    if (failed == 0) begin
      $display("SCAN-SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("SCAN-SHIFT FAIL: %0d failed checks", failed);
    end
    $finish;
  end

endmodule
