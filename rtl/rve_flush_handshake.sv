// =============================================================================
// rve_flush_handshake.sv : flush request and acknowledge for one FIFO side
// =============================================================================

module rve_flush_handshake (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_request,
  input  logic peer_acknowledge,
  input  logic peer_pointer_zero,
  output logic request,
  output logic acknowledge,
  output logic hold,
  output logic discard
);

  // ===========================================================================
  // Peer signals
  // ===========================================================================

  logic request_seen;
  logic acknowledge_seen;
  logic acknowledge_seen_before;

  rve_sync #(
    .WIDTH (2)
  ) u_peer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({peer_acknowledge, peer_request}),
    .q     ({acknowledge_seen, request_seen})
  );

  // ===========================================================================
  // Own request after reset
  // ===========================================================================

  // The request ignores the acknowledge for 16 cycles after reset. An
  // acknowledge left over from a request that ended just before this reset has
  // dropped by then, on any pair of this block's clocks.
  logic [3:0] wait_count;
  logic       wait_done;
  logic       peer_flushed;

  assign wait_done = (wait_count == 4'd15);

  // The acknowledge must read high twice, so the pointer sampled with it was
  // taken after the peer had cleared its pointer.
  assign peer_flushed = wait_done & acknowledge_seen & acknowledge_seen_before & peer_pointer_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count              <= 4'd0;
      acknowledge_seen_before <= 1'b0;
      request                 <= 1'b1;
    end else begin
      if (request && !wait_done) begin
        wait_count <= wait_count + 4'd1;
      end
      acknowledge_seen_before <= acknowledge_seen;
      request                 <= request & ~peer_flushed;
    end
  end

  // ===========================================================================
  // Acknowledge of the peer's request
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  assign hold    = request | request_seen;
  assign discard = request_seen & ~acknowledge;

endmodule
