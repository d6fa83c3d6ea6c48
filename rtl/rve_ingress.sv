// =============================================================================
// rve_ingress.sv : ADC capture and sample FIFO write side
// =============================================================================

module rve_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] adc_beat_i,
  input  logic [11:0] adc_beat_q,
  input  logic [9:0]  adc_ref_i,
  input  logic [9:0]  adc_ref_q,
  input  logic        adc_chirp_start,
  input  logic        adc_chirp_down,
  output logic        write,
  output logic [7:0]  write_addr,
  output logic [47:0] write_data,
  output logic [8:0]  write_gray,
  input  logic [8:0]  read_gray,
  output logic        flush_req,
  output logic        flush_ack,
  input  logic        peer_flush_req,
  input  logic        peer_flush_ack,
  output logic [15:0] overflow_gray
);

  // ===========================================================================
  // ADC capture
  // ===========================================================================

  logic [31:0] sample_wide;
  logic [13:0] sample_narrow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_wide   <= '0;
      sample_narrow <= '0;
    end else begin
      sample_wide   <= {adc_ref_q, adc_ref_i, adc_beat_i};
      sample_narrow <= {adc_chirp_down, adc_chirp_start, adc_beat_q};
    end
  end

  assign write_data = {2'b00, sample_narrow, sample_wide};

  // ===========================================================================
  // Read pointer and flush
  // ===========================================================================

  logic [8:0] read_gray_seen;
  logic       hold;

  rve_sync #(
    .WIDTH (9)
  ) u_read_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  rve_flush_handshake u_flush (
    .clk               (clk),
    .rst_n             (rst_n),
    .peer_request      (peer_flush_req),
    .peer_acknowledge  (peer_flush_ack),
    .peer_pointer_zero (read_gray_seen == 9'd0),
    .request           (flush_req),
    .acknowledge       (flush_ack),
    .hold              (hold),
    .discard           ()
  );

  // ===========================================================================
  // Occupancy
  // ===========================================================================

  logic [8:0] read_binary;
  logic [8:0] read_binary_previous;
  logic [8:0] write_pointer;
  logic [8:0] write_next;
  logic [8:0] occupancy;
  logic [8:0] occupancy_previous;
  logic       full;
  logic       accept;
  logic       lost;

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_read_binary
    assign read_binary[bit_index] = ^read_gray_seen[8:bit_index];
  end

  // A core reset clears the read pointer as it raises the core's flush
  // request, and the cleared pointer can arrive one cycle before the
  // request. The FIFO therefore counts as full only when the pointer of the
  // cycle before, which never arrives ahead of the request, also reads full.
  // The read pointer only moves forward, so in normal operation that older
  // pointer reads full whenever the newer one does. A sample written in the
  // one cycle with a cleared pointer is discarded by the flush.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary_previous <= '0;
    end else begin
      read_binary_previous <= read_binary;
    end
  end

  // The sample captured in this cycle is written in the next one, after the
  // write already under way.
  assign write_next         = write_pointer + {8'd0, write};
  assign occupancy          = write_next - read_binary;
  assign occupancy_previous = write_next - read_binary_previous;
  assign full               = (occupancy == 9'h100) & occupancy_previous[8];
  assign accept     = ~hold & ~full;
  assign lost       = ~hold & full;

  // ===========================================================================
  // Write port
  // ===========================================================================

  logic pointer_load;
  logic pointer_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
    end else begin
      write <= accept;
    end
  end

  assign pointer_load = write | hold;

  rve_clock_gate u_pointer_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (pointer_load),
    .test_enable (1'b0),
    .gclk        (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (hold) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else begin
      write_pointer <= write_next;
      write_gray    <= write_next ^ (write_next >> 1);
    end
  end

  assign write_addr = write_pointer[7:0];

  // ===========================================================================
  // Overflow count
  // ===========================================================================

  logic [15:0] overflow_count;
  logic [15:0] overflow_next;
  logic        overflow_clk;

  assign overflow_next = overflow_count + 16'd1;

  rve_clock_gate u_overflow_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (lost),
    .test_enable (1'b0),
    .gclk        (overflow_clk)
  );

  always_ff @(posedge overflow_clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_count <= '0;
      overflow_gray  <= '0;
    end else begin
      overflow_count <= overflow_next;
      overflow_gray  <= overflow_next ^ (overflow_next >> 1);
    end
  end

endmodule
