// =============================================================================
// rve_sample_fifo.sv : sample FIFO macros and core-side read port
// =============================================================================

module rve_sample_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        write_clk,
  input  logic        write,
  input  logic [7:0]  write_addr,
  input  logic [47:0] write_data,
  input  logic [8:0]  write_gray,
  output logic [8:0]  read_gray,
  output logic        flush_req,
  output logic        flush_ack,
  input  logic        peer_flush_req,
  input  logic        peer_flush_ack,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_discard,
  output logic [45:0] out_sample
);

  // ===========================================================================
  // Write pointer and flush
  // ===========================================================================

  logic [8:0] write_gray_seen;
  logic       hold;
  logic       discard_start;

  rve_sync #(
    .WIDTH (9)
  ) u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  rve_flush_handshake u_flush (
    .clk               (clk),
    .rst_n             (rst_n),
    .peer_request      (peer_flush_req),
    .peer_acknowledge  (peer_flush_ack),
    .peer_pointer_zero (write_gray_seen == 9'd0),
    .request           (flush_req),
    .acknowledge       (flush_ack),
    .hold              (hold),
    .discard           (discard_start)
  );

  // ===========================================================================
  // Read control
  // ===========================================================================

  // A read leaves its data on the macro pins until the next read, so the
  // capture register takes it in any later cycle and a new read waits for it.
  // A sample reset clears the write pointer as it raises the flush request,
  // and the pointer may arrive one cycle before the request. A read issued in
  // that cycle is dropped, because the capture waits for the next cycle and
  // the request stops it there.
  logic [8:0] read_pointer;
  logic       not_empty;
  logic       pending;
  logic       full;
  logic       discard_pending;
  logic       capture_load;
  logic       read_issue;
  logic       marker_taken;

  assign not_empty    = ~hold & (read_gray != write_gray_seen);
  assign capture_load = ~hold & pending & (~full | out_ready);
  assign read_issue   = not_empty & ~discard_pending & (~pending | capture_load);
  assign marker_taken = discard_pending & out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending         <= 1'b0;
      full            <= 1'b0;
      discard_pending <= 1'b0;
    end else begin
      pending         <= ~hold & (read_issue | (pending & ~capture_load));
      full            <= ~hold & (capture_load | (full & ~out_ready));
      discard_pending <= discard_start | (discard_pending & ~marker_taken);
    end
  end

  // ===========================================================================
  // Read pointer
  // ===========================================================================

  logic [8:0] read_next;
  logic       pointer_load;
  logic       pointer_clk;

  assign read_next    = read_pointer + 9'd1;
  assign pointer_load = read_issue | hold;

  rve_clock_gate u_pointer_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (pointer_load),
    .test_enable (1'b0),
    .gclk        (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (hold) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else begin
      read_pointer <= read_next;
      read_gray    <= read_next ^ (read_next >> 1);
    end
  end

  // ===========================================================================
  // Macros
  // ===========================================================================

  logic [31:0] wide_data;
  logic [15:0] narrow_data;

  rve_sram_2p_256x32 u_fifo_wide (
    .scan_mode  (scan_mode),
    .write_clk  (write_clk),
    .write      (write),
    .write_addr (write_addr),
    .write_data (write_data[31:0]),
    .read_clk   (clk),
    .read       (read_issue),
    .read_addr  (read_pointer[7:0]),
    .read_data  (wide_data)
  );

  rve_sram_2p_256x16 u_fifo_narrow (
    .scan_mode  (scan_mode),
    .write_clk  (write_clk),
    .write      (write),
    .write_addr (write_addr),
    .write_data (write_data[47:32]),
    .read_clk   (clk),
    .read       (read_issue),
    .read_addr  (read_pointer[7:0]),
    .read_data  (narrow_data)
  );

  // ===========================================================================
  // Capture register
  // ===========================================================================

  // The capture flops are the output register and take the macro pins with no
  // logic in between. Their load enable goes through the clock gate.
  logic [31:0] capture_wide;
  logic [13:0] capture_narrow;
  logic        capture_clk;

  rve_clock_gate u_capture_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (capture_load),
    .test_enable (1'b0),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_wide   <= '0;
      capture_narrow <= '0;
    end else begin
      capture_wide   <= wide_data;
      capture_narrow <= narrow_data[13:0];
    end
  end

  // ===========================================================================
  // Output stream
  // ===========================================================================

  // A discard also empties the capture register, so the marker is presented
  // at once and never waits behind a sample. The phase unit sees it there even
  // while it holds a start for its spacing and takes nothing.
  assign out_valid   = full | discard_pending;
  assign out_discard = discard_pending;
  assign out_sample  = {capture_narrow[13:12], capture_wide[31:12], capture_narrow[11:0], capture_wide[11:0]};

endmodule
