// =============================================================================
// rve_phase_cordic_stage.sv : one vectoring CORDIC iteration, registered
// =============================================================================

module rve_phase_cordic_stage #(
  parameter int ITERATION = 0,
  parameter int PAYLOAD_W = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 advance,

  input  logic                 in_valid,
  input  logic [17:0]          in_x,
  input  logic [17:0]          in_y,
  input  logic [15:0]          in_z,
  input  logic [PAYLOAD_W-1:0] in_payload,

  output logic                 out_valid,
  output logic [17:0]          out_x,
  output logic [17:0]          out_y,
  output logic [15:0]          out_z,
  output logic [PAYLOAD_W-1:0] out_payload
);

  // ===========================================================================
  // Iteration
  // ===========================================================================

  // atan(2^-i) in units of 2^-16 turn, rounded to nearest
  localparam logic [15:0] ANGLE = (ITERATION == 0)  ? 16'd8192 :
                                  (ITERATION == 1)  ? 16'd4836 :
                                  (ITERATION == 2)  ? 16'd2555 :
                                  (ITERATION == 3)  ? 16'd1297 :
                                  (ITERATION == 4)  ? 16'd651  :
                                  (ITERATION == 5)  ? 16'd326  :
                                  (ITERATION == 6)  ? 16'd163  :
                                  (ITERATION == 7)  ? 16'd81   :
                                  (ITERATION == 8)  ? 16'd41   :
                                  (ITERATION == 9)  ? 16'd20   :
                                  (ITERATION == 10) ? 16'd10   :
                                  (ITERATION == 11) ? 16'd5    :
                                  (ITERATION == 12) ? 16'd3    :
                                                      16'd1;

  // With y >= 0 the vector turns clockwise: x + y', y - x', z + A. The
  // other direction inverts the shifted operands and adds one.
  logic        rotate_back;
  logic [17:0] x_shifted;
  logic [17:0] y_shifted;
  logic [17:0] x_next;
  logic [17:0] y_next;
  logic [15:0] z_next;

  assign rotate_back = in_y[17];
  assign x_shifted   = $signed(in_x) >>> ITERATION;
  assign y_shifted   = $signed(in_y) >>> ITERATION;

  assign x_next = in_x + (y_shifted ^ {18{rotate_back}}) + {17'd0, rotate_back};
  assign y_next = in_y + (x_shifted ^ {18{~rotate_back}}) + {17'd0, ~rotate_back};
  assign z_next = in_z + (rotate_back ? (~ANGLE + 16'd1) : ANGLE);

  // ===========================================================================
  // Stage register
  // ===========================================================================

  logic stage_clk;

  rve_clock_gate u_stage_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (advance & in_valid),
    .test_enable (1'b0),
    .gclk        (stage_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_x       <= '0;
      out_y       <= '0;
      out_z       <= '0;
      out_payload <= '0;
    end else begin
      out_x       <= x_next;
      out_y       <= y_next;
      out_z       <= z_next;
      out_payload <= in_payload;
    end
  end

endmodule
