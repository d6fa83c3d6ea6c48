// =============================================================================
// four_state_tb.sv : no control output unknown after reset
// =============================================================================

`timescale 1ns/1ps

module four_state_tb;

  `include "clock_pins.vh"

  localparam real SCAN_HALF = 20.0;

  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic        clk_smp_f = 1'b0;
  logic        clk_smp_s = 1'b0;
  logic        core_running = 1'b1;
  logic        slow_running = 1'b1;
  logic        scan_clk = 1'b0;
  logic        rst_core_n = 1'bx;
  logic        rst_smp_n = 1'bx;
  logic        rst_fab_n = 1'bx;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;
  logic        adc_clk;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [63:0] pt_data;
  logic        pt_valid;
  int          errors = 0;
  int          clock_misses = 0;
  int          skip_reset = 0;

  // clk_core and clk_smp_s run, or rest at the level given at the start
  always #3.5715 if (core_running) clk_core = ~clk_core;
  always #6.25   clk_fab = ~clk_fab;
  always #5.0    clk_smp_f = ~clk_smp_f;
  always #10.0   if (slow_running) clk_smp_s = ~clk_smp_s;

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

  // Control outputs
  task automatic check_outputs(input string phase);
    if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp) || $isunknown(pt_valid) ||
        $isunknown(adc_clk) || $isunknown(scan_out)) begin
      errors++;
      if (errors < 10)
        $display("X on a control output %s at %0t: hreadyout=%b hresp=%b pt_valid=%b adc_clk=%b scan_out=%h",
                 phase, $time, ahb_hreadyout, ahb_hresp, pt_valid, adc_clk, scan_out);
    end
  endtask

  // ===========================================================================
  // Scan clock at every flop
  // ===========================================================================

  // In scan mode every flop and clock gate outside the clock muxes'
  // raw-clock side must follow scan_clk, whatever the functional clocks do.
  // A closed gate may hold its flops' clock at rest, because the synthesized
  // netlist has no test enable on the gates until the chains are stitched,
  // but a clock pin that is unknown, or high against scan_clk, fails.
  task automatic check_clock_pins(input string phase, input logic level);
    logic [CLOCK_PINS-1:0] expected;
    int                    wrong = 0;
    int                    first = -1;
    expected = {CLOCK_PINS{level}} ^ clock_inverted;
    for (int pin = 0; pin < CLOCK_PINS; pin++) begin
      if (clock_pins[pin] !== expected[pin] && !(clock_gated[pin] && clock_pins[pin] === clock_inverted[pin])) begin
        wrong++;
        if (first < 0) first = pin;
      end
    end
    if (wrong > 0 || adc_clk !== level) begin
      errors++;
      clock_misses += wrong;
      if (errors < 10 && first >= 0) begin
        $display("clock pins wrong %s with scan_clk %b at %0t: %0d of %0d, first %s at %b, adc_clk %b",
                 phase, level, $time, wrong, CLOCK_PINS, clock_pin_names[first], clock_pins[first], adc_clk);
      end else if (errors < 10) begin
        $display("clock pins wrong %s with scan_clk %b at %0t: adc_clk %b", phase, level, $time, adc_clk);
      end
    end
  endtask

  // Eight samples in each half period, so that a functional clock that
  // leaks through is caught in some phase of its own
  task automatic scan_cycles(input string phase);
    repeat (4) begin
      for (int level = 1; level >= 0; level--) begin
        scan_clk = level[0];
        #1.5;
        repeat (7) begin
          check_clock_pins(phase, level[0]);
          #2.5;
        end
        check_clock_pins(phase, level[0]);
        #1.0;
      end
    end
  endtask

  // The tester asserts the resets, which reach every flop directly in scan
  // mode, and shifts with them asserted and released.
  task automatic scan_phase();
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    rst_core_n = 1'b0;
    rst_smp_n  = 1'b0;
    rst_fab_n  = 1'b0;
    #(2.0 * SCAN_HALF);
    scan_cycles("in scan mode, resets asserted");
    rst_core_n = 1'b1;
    rst_smp_n  = 1'b1;
    rst_fab_n  = 1'b1;
    #(2.0 * SCAN_HALF);
    scan_cycles("in scan mode, resets released");
    scan_en   = 1'b0;
    scan_mode = 1'b0;
  endtask

  // ===========================================================================
  // Functional reset
  // ===========================================================================

  // Reset sequence, then sampling on every fabric edge
  task automatic functional_phase();
    if (skip_reset != 0) begin
      rst_core_n = 1'bx;
      rst_smp_n = 1'bx;
      rst_fab_n = 1'bx;
    end else begin
      rst_core_n = 1'b0;
      rst_smp_n = 1'b0;
      rst_fab_n = 1'b0;
    end
    #400;
    repeat (4) @(posedge clk_fab) check_outputs("in reset");
    if (skip_reset == 0) begin
      rst_smp_n = 1'b1;
      #37;
      rst_core_n = 1'b1;
      #53;
      rst_fab_n = 1'b1;
    end
    repeat (200) @(posedge clk_fab) check_outputs("after reset");
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  // clk_core and clk_smp_s each run, rest low or rest high. Scan mode comes
  // first from power-up, or after the functional reset.
  task automatic clock_state(input string name, output logic running, output logic level);
    string format = {name, "=%s"};
    string value;
    if (!$value$plusargs(format, value)) value = "running";
    running = (value == "running");
    level = (value == "high");
    if (!running && value != "low" && value != "high") begin
      $display("FOUR-STATE FAIL: +%s=%s is not running, low or high", name, value);
      $finish;
    end
  endtask

  initial begin
    static int scan_first = 0;
    logic running;
    logic level;
    if ($value$plusargs("skip_reset=%d", skip_reset)) begin end
    if ($value$plusargs("scan_first=%d", scan_first)) begin end
    clock_state("core_clock", running, level);
    core_running = running;
    clk_core = level;
    clock_state("slow_clock", running, level);
    slow_running = running;
    clk_smp_s = level;
    $display("clk_core %0s, clk_smp_s %0s, scan mode %0s, %0d clock pins",
             core_running ? "running" : (clk_core ? "high" : "low"),
             slow_running ? "running" : (clk_smp_s ? "high" : "low"),
             scan_first ? "from power-up" : "after the functional reset", CLOCK_PINS);

    // The resets start unknown and are asserted a little later, so that
    // every reset synchronizer sees a falling edge even on a stopped clock.
    #1;
    if (scan_first != 0) begin
      scan_phase();
      functional_phase();
    end else begin
      functional_phase();
      scan_phase();
    end

    if (errors == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d samples with unknown control outputs or wrong clock pins (%0d pins in all)",
               errors, clock_misses);
    $finish;
  end

endmodule
