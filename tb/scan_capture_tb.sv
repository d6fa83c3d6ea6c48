// =============================================================================
// scan_capture_tb.sv : load, one capture pulse and unload of every chain
// =============================================================================

`timescale 1ns/1ps

module scan_capture_tb;

  localparam int CHAINS     = 24;
  localparam int MAX_LENGTH = 1024;
  localparam real HALF      = 20.0;

  logic              scan_clk = 1'b0;
  logic              scan_mode = 1'b0;
  logic              scan_en = 1'b0;
  logic              rst_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              adc_clk;
  logic              ahb_hreadyout;
  logic              ahb_hresp;
  logic [31:0]       ahb_hrdata;
  logic [63:0]       pt_data;
  logic              pt_valid;

  // Functional clocks stay low and scan mode puts scan_clk on all three tree
  // roots. Data inputs are held at fixed values through the capture. The
  // resets are asserted once before the load, as in the tester's setup,
  // because the flops left out of scan get no clock in test and would
  // otherwise stay unknown.
  margilan_rve dut (
    .clk_core        (1'b0),
    .clk_fab         (1'b0),
    .rst_core_n      (rst_n),
    .rst_smp_n       (rst_n),
    .rst_fab_n       (rst_n),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .clk_smp_f       (1'b0),
    .clk_smp_s       (1'b0),
    .adc_clk         (adc_clk),
    .adc_beat_i      (12'h5A3),
    .adc_beat_q      (12'hA5C),
    .adc_ref_i       (10'h2D1),
    .adc_ref_q       (10'h12E),
    .adc_chirp_start (1'b1),
    .adc_chirp_down  (1'b0),
    .ahb_hsel        (1'b1),
    .ahb_haddr       (12'h004),
    .ahb_htrans      (2'b10),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hburst      (3'd0),
    .ahb_hprot       (4'd3),
    .ahb_hwdata      (32'hC3A5_5A3C),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .pt_data         (pt_data),
    .pt_valid        (pt_valid),
    .pt_ready        (1'b1)
  );

  // ===========================================================================
  // Chain lengths and patterns
  // ===========================================================================

  int   length [CHAINS];
  bit   pattern [CHAINS][MAX_LENGTH];
  logic unloaded [CHAINS][MAX_LENGTH];
  int   longest;

  task automatic read_lengths();
    int value;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), value) || value < 1 || value > MAX_LENGTH) begin
        $display("SCAN-CAPTURE FAIL: no usable length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
  endtask

  // Bits from a 16-bit maximal-length sequence seeded per chain, so that
  // neighbouring flops differ often and the capture moves most of them.
  task automatic make_patterns();
    logic [15:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 16'hACE1 ^ 16'(chain * 16'h2F1B);
      for (int position = 0; position < MAX_LENGTH; position++) begin
        pattern[chain][position] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  endtask

  task automatic shift_cycle(input int cycle, input bit load);
    for (int chain = 0; chain < CHAINS; chain++) begin
      // A chain shorter than the longest takes its bits in the last cycles.
      if (load && cycle >= longest - length[chain])
        scan_in[chain] = pattern[chain][cycle - (longest - length[chain])];
      else
        scan_in[chain] = 1'b0;
    end
    #(HALF - 1.0);
    for (int chain = 0; chain < CHAINS; chain++)
      if (!load && cycle < length[chain])
        unloaded[chain][cycle] = scan_out[chain];
    #1.0 scan_clk = 1'b1;
    #(HALF) scan_clk = 1'b0;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    int timeout_us;
    if (!$value$plusargs("timeout_us=%d", timeout_us))
      timeout_us = 1000;
    #(timeout_us * 1000.0);
    $display("SCAN-CAPTURE FAIL: simulation did not finish within %0d us", timeout_us);
    $finish;
  end

  initial begin
    string dump_file;
    string expect_file;
    int    handle;
    int    flops;
    int    mismatches;
    int    unknown;
    int    reported;
    int    code;
    logic  expected;
    string line;

    read_lengths();
    make_patterns();

    #(HALF);
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    #(2.0 * HALF);

    // setup: one reset of all three domains
    rst_n = 1'b0;
    #(2.0 * HALF);
    rst_n = 1'b1;
    #(2.0 * HALF);

    // load
    for (int cycle = 0; cycle < longest; cycle++)
      shift_cycle(cycle, 1'b1);

    // capture: one pulse through all three trees with the shift path off
    #(HALF);
    scan_en = 1'b0;
    #(4.0 * HALF);
    scan_clk = 1'b1;
    #(HALF) scan_clk = 1'b0;
    #(2.0 * HALF);
    scan_en = 1'b1;
    #(4.0 * HALF);

    // unload: the last flop of each chain comes out first
    for (int cycle = 0; cycle < longest; cycle++)
      shift_cycle(cycle, 1'b0);

    // One line per chain, last flop first
    if ($value$plusargs("dump=%s", dump_file)) begin
      handle = $fopen(dump_file, "w");
      for (int chain = 0; chain < CHAINS; chain++) begin
        line = "";
        for (int cycle = 0; cycle < length[chain]; cycle++)
          line = {line, $sformatf("%b", unloaded[chain][cycle])};
        $fdisplay(handle, "%s", line);
      end
      $fclose(handle);
    end

    flops = 0;
    unknown = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < length[chain]; cycle++) begin
        flops++;
        if (unloaded[chain][cycle] !== 1'b0 && unloaded[chain][cycle] !== 1'b1)
          unknown++;
      end

    if (!$value$plusargs("expect=%s", expect_file)) begin
      $display("SCAN-CAPTURE DUMP: %0d chains, %0d flops, %0d unknown", CHAINS, flops, unknown);
      $finish;
    end

    handle = $fopen(expect_file, "r");
    if (handle == 0) begin
      $display("SCAN-CAPTURE FAIL: no reference unload in %s", expect_file);
      $finish;
    end
    mismatches = 0;
    reported = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      code = $fgets(line, handle);
      if (code == 0 || line.len() < length[chain]) begin
        $display("SCAN-CAPTURE FAIL: reference line %0d is shorter than chain %0d", chain + 1, chain);
        $finish;
      end
      for (int cycle = 0; cycle < length[chain]; cycle++) begin
        case (line[cycle])
          "0": expected = 1'b0;
          "1": expected = 1'b1;
          default: expected = 1'bx;
        endcase
        if (unloaded[chain][cycle] !== expected) begin
          mismatches++;
          if (reported < 10) begin
            $display("mismatch chain %0d flop %0d from the end: %b, without delays %b", chain, cycle,
                     unloaded[chain][cycle], expected);
            reported++;
          end
        end
      end
    end
    $fclose(handle);

    $display("FIGURE scan_chains %0d count", CHAINS);
    $display("FIGURE scan_flops_compared %0d count", flops);
    $display("FIGURE scan_flops_unknown %0d count", unknown);
    $display("FIGURE scan_mismatches %0d count", mismatches);
    if (mismatches == 0)
      $display("SCAN-CAPTURE PASS: %0d chains, %0d flops agree with the netlist without delays", CHAINS, flops);
    else
      $display("SCAN-CAPTURE FAIL: %0d of %0d flops differ from the netlist without delays", mismatches, flops);
    $finish;
  end

endmodule
