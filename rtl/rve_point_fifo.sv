// =============================================================================
// rve_point_fifo.sv : point record FIFO from core to fabric, stream output
// =============================================================================

module rve_point_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_valid,
  output logic        write_ready,
  input  logic [63:0] write_data,
  output logic        write_aborted,
  input  logic        read_clk,
  input  logic        read_rst_n,
  output logic [63:0] pt_data,
  output logic        pt_valid,
  input  logic        pt_ready
);

  logic [3:0] write_gray;
  logic [3:0] read_gray;
  logic       write_flush_req;
  logic       write_flush_ack;
  logic       read_flush_req;
  logic       read_flush_ack;

  // ===========================================================================
  // Write side, core clock
  // ===========================================================================

  logic [3:0] read_gray_seen;
  logic [3:0] read_gray_previous;
  logic       write_hold;
  logic       write_discard;

  rve_sync #(
    .WIDTH (4)
  ) u_read_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  rve_flush_handshake u_write_flush (
    .clk               (write_clk),
    .rst_n             (write_rst_n),
    .peer_request      (read_flush_req),
    .peer_acknowledge  (read_flush_ack),
    .peer_pointer_zero (read_gray_seen == 4'd0),
    .request           (write_flush_req),
    .acknowledge       (write_flush_ack),
    .hold              (write_hold),
    .discard           (write_discard)
  );

  // After a fabric-side flush the rest of a pair already begun is accepted and
  // dropped, so the stream restarts at a pair boundary.
  logic [3:0] write_pointer;
  logic [3:0] write_next;
  logic       full;
  logic       pair_begun;
  logic       dropping;
  logic       accept;
  logic       store;
  logic       drop_last;

  // A fabric reset clears the read pointer as it raises the read side's
  // flush request, and the cleared pointer can arrive one cycle before the
  // request. Fullness is read from the pointer of the cycle before, which
  // never arrives ahead of the request, so a stalled pair never begins in
  // that cycle.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_gray_previous <= '0;
    end else begin
      read_gray_previous <= read_gray_seen;
    end
  end

  assign full        = (write_gray == {~read_gray_previous[3:2], read_gray_previous[1:0]});
  assign write_ready = dropping | (~write_hold & ~full);
  assign accept      = write_valid & write_ready;
  assign store       = accept & ~dropping;
  assign drop_last   = accept & dropping & write_data[63];
  assign write_next  = write_pointer + 4'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
      pair_begun    <= 1'b0;
      dropping      <= 1'b0;
      write_aborted <= 1'b0;
    end else begin
      if (write_hold) begin
        write_pointer <= '0;
        write_gray    <= '0;
      end else if (store) begin
        write_pointer <= write_next;
        write_gray    <= write_next ^ (write_next >> 1);
      end
      if (accept) begin
        pair_begun <= ~write_data[63];
      end
      dropping      <= (write_discard & pair_begun) | (dropping & ~drop_last);
      write_aborted <= drop_last;
    end
  end

  // ===========================================================================
  // Storage, core clock
  // ===========================================================================

  // The storage has no reset. A core reset must not clear it, because the
  // fabric side may still load one entry before it sees the flush request,
  // and every entry is written before the pointers let it be read.
  logic [63:0] storage [8];
  logic [7:0]  storage_clk;

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    rve_clock_gate u_entry_gate (
      .clk         (write_clk),
      .rst_n       (1'b1),
      .enable      (store && (write_pointer[2:0] == 3'(entry))),
      .test_enable (1'b0),
      .gclk        (storage_clk[entry])
    );

    logic [63:0] record;

    always_ff @(posedge storage_clk[entry]) begin
      record <= write_data;
    end

    assign storage[entry] = record;
  end

  // ===========================================================================
  // Read side, fabric clock
  // ===========================================================================

  logic [3:0] write_gray_synced;
  logic [3:0] write_gray_seen;
  logic       read_hold;
  logic       read_discard;

  rve_sync #(
    .WIDTH (4)
  ) u_write_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  // A core reset clears the write pointer and raises the flush request at the
  // same moment. The extra stage lets the request arrive first, so the cleared
  // pointer never exposes old records.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_gray_seen <= '0;
    end else begin
      write_gray_seen <= write_gray_synced;
    end
  end

  rve_flush_handshake u_read_flush (
    .clk               (read_clk),
    .rst_n             (read_rst_n),
    .peer_request      (write_flush_req),
    .peer_acknowledge  (write_flush_ack),
    .peer_pointer_zero (write_gray_seen == 4'd0),
    .request           (read_flush_req),
    .acknowledge       (read_flush_ack),
    .hold              (read_hold),
    .discard           (read_discard)
  );

  logic [3:0]  read_pointer;
  logic [3:0]  read_next;
  logic        not_empty;
  logic        output_free;
  logic        load_entry;
  logic        load_abort;
  logic        load;
  logic        abort_pending;
  logic        pair_open;
  logic [10:0] pair_tag;
  logic [63:0] abort_record;
  logic [63:0] next_record;

  assign not_empty   = ~read_hold & (read_gray != write_gray_seen);
  assign output_free = ~pt_valid | pt_ready;
  assign load_abort  = abort_pending & output_free;
  assign load_entry  = not_empty & ~abort_pending & output_free;
  assign load        = load_abort | load_entry;
  assign read_next   = read_pointer + 4'd1;

  // Aborted record: last and aborted, set and sequence of the open pair
  assign abort_record = {1'b1, 1'b0, 1'b1, pair_tag, 50'd0};
  assign next_record  = load_abort ? abort_record : storage[read_pointer[2:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer  <= '0;
      read_gray     <= '0;
      pt_valid      <= 1'b0;
      pair_open     <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      if (read_hold) begin
        read_pointer <= '0;
        read_gray    <= '0;
      end else if (load_entry) begin
        read_pointer <= read_next;
        read_gray    <= read_next ^ (read_next >> 1);
      end
      pt_valid <= load | (pt_valid & ~pt_ready);
      if (load) begin
        pair_open <= ~next_record[63];
      end
      abort_pending <= ~load_abort & (abort_pending | (read_discard & pair_open));
    end
  end

  // ===========================================================================
  // Stream output register
  // ===========================================================================

  logic output_clk;

  rve_clock_gate u_output_gate (
    .clk         (read_clk),
    .rst_n       (read_rst_n),
    .enable      (load),
    .test_enable (1'b0),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      pt_data  <= '0;
      pair_tag <= '0;
    end else begin
      pt_data  <= next_record;
      pair_tag <= next_record[60:50];
    end
  end

endmodule
