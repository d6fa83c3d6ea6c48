// =============================================================================
// four_state_tb.sv : no control output unknown after reset
// =============================================================================

`timescale 1ns/1ps

module four_state_tb;

  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic        clk_smp_f = 1'b0;
  logic        clk_smp_s = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_smp_n = 1'b0;
  logic        rst_fab_n = 1'b0;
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
  int          skip_reset = 0;

  always #3.5715 clk_core = ~clk_core;
  always #6.25   clk_fab = ~clk_fab;
  always #5.0    clk_smp_f = ~clk_smp_f;
  always #10.0   clk_smp_s = ~clk_smp_s;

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

  // Reset sequence, then sampling on every fabric edge
  initial begin
    if ($value$plusargs("skip_reset=%d", skip_reset)) begin end
    if (skip_reset != 0) begin
      rst_core_n = 1'bx;
      rst_smp_n = 1'bx;
      rst_fab_n = 1'bx;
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
    if (errors == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d samples with unknown control outputs", errors);
    $finish;
  end

endmodule
