// =============================================================================
// rve_phase.sv : chirp framing, reference angle and phase unwrap
// =============================================================================

module rve_phase (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_discard,
  input  logic [45:0] in_sample,

  input  logic        cfg_ready,
  input  logic        cfg_slot,
  output logic        acquire,
  output logic        acquire_slot,

  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_first,
  output logic        out_end,
  output logic        out_cut,
  output logic [10:0] out_tag,
  output logic [23:0] out_phase,
  output logic [12:0] out_beat_i,
  output logic [12:0] out_beat_q
);

  localparam int PAYLOAD_W  = 27;
  localparam int ITERATIONS = 14;
  localparam int OUT_W      = 64;

  // Every stage moves on advance, which is a flop so that out_ready only
  // reaches the output buffer. Framing can also hold the beat that leaves the
  // CORDIC, and then the stages in front of it stop while the rest run on.
  logic advance;
  logic hold;
  logic front_advance;

  assign front_advance = advance & ~hold;
  assign in_ready      = front_advance;

  // ===========================================================================
  // Pre-rotation
  // ===========================================================================

  logic [9:0]  ref_i;
  logic [9:0]  ref_q;
  logic        ref_left;
  logic [17:0] ref_x;
  logic [17:0] ref_y;

  assign ref_i    = in_sample[33:24];
  assign ref_q    = in_sample[43:34];
  assign ref_left = ref_i[9];

  // A vector in the left half-plane is turned by half a turn, exactly
  assign ref_x = ref_left ? -{{3{ref_i[9]}}, ref_i, 5'd0} : {{3{ref_i[9]}}, ref_i, 5'd0};
  assign ref_y = ref_left ? -{{3{ref_q[9]}}, ref_q, 5'd0} : {{3{ref_q[9]}}, ref_q, 5'd0};

  logic                 cordic_valid [ITERATIONS+1];
  logic [17:0]          cordic_x [ITERATIONS+1];
  logic [17:0]          cordic_y [ITERATIONS+1];
  logic [15:0]          cordic_z [ITERATIONS+1];
  logic [PAYLOAD_W-1:0] cordic_payload [ITERATIONS+1];
  logic                 entry_clk;

  rve_clock_gate u_entry_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (front_advance & in_valid),
    .test_enable (1'b0),
    .gclk        (entry_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_valid[0] <= 1'b0;
    end else if (front_advance) begin
      cordic_valid[0] <= in_valid;
    end
  end

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_x[0]       <= '0;
      cordic_y[0]       <= '0;
      cordic_z[0]       <= '0;
      cordic_payload[0] <= '0;
    end else begin
      cordic_x[0]       <= ref_x;
      cordic_y[0]       <= ref_y;
      cordic_z[0]       <= {ref_left, 15'd0};
      cordic_payload[0] <= {in_discard, in_sample[44], in_sample[45], in_sample[23:0]};
    end
  end

  // ===========================================================================
  // CORDIC iterations
  // ===========================================================================

  for (genvar i = 0; i < ITERATIONS; i++) begin : g_cordic
    rve_phase_cordic_stage #(
      .ITERATION (i),
      .PAYLOAD_W (PAYLOAD_W)
    ) u_stage (
      .clk         (clk),
      .rst_n       (rst_n),
      .advance     (front_advance),
      .in_valid    (cordic_valid[i]),
      .in_x        (cordic_x[i]),
      .in_y        (cordic_y[i]),
      .in_z        (cordic_z[i]),
      .in_payload  (cordic_payload[i]),
      .out_valid   (cordic_valid[i+1]),
      .out_x       (cordic_x[i+1]),
      .out_y       (cordic_y[i+1]),
      .out_z       (cordic_z[i+1]),
      .out_payload (cordic_payload[i+1])
    );
  end

  // ===========================================================================
  // Chirp framing
  // ===========================================================================

  logic        beat_valid;
  logic        beat_discard;
  logic        beat_start;
  logic        beat_down;
  logic [11:0] beat_i;
  logic [11:0] beat_q;
  logic [15:0] beat_angle;

  assign beat_valid = cordic_valid[ITERATIONS];
  assign {beat_discard, beat_start, beat_down, beat_q, beat_i} = cordic_payload[ITERATIONS];
  assign beat_angle = cordic_z[ITERATIONS];

  logic        in_chirp;
  logic [9:0]  sample_count;
  logic        pair_open;
  logic        pair_slot;
  logic [7:0]  pair_sequence;
  logic [7:0]  next_sequence;
  logic [10:0] chirp_tag;

  logic        chirp_full;
  logic        start_wanted;
  logic        close_full;
  logic        close_cut;
  logic        close_early;
  logic        open_up;
  logic        open_down;
  logic        open_chirp;
  logic        drop_down;
  logic        continue_chirp;
  logic        emit_end;
  logic        emit_sample;
  logic [10:0] open_tag;

  // A chirp may start only 512 core cycles after the previous start. Frames
  // then reach the power unit far enough apart for its two spectrum banks,
  // however short the chirps. Full chirps are 717 cycles apart and never wait.
  logic [9:0] since_start;
  logic       spacing_done;

  assign spacing_done = since_start[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_start <= 10'h200;
    end else if (advance & open_chirp) begin
      since_start <= 10'd1;
    end else if (!spacing_done) begin
      since_start <= since_start + 10'd1;
    end
  end

  // Starts ahead of a discard marker are dropped, from the cycle in which the
  // sample FIFO presents the marker until it leaves the framing. A start held
  // for its spacing then neither opens a chirp behind the discard nor restarts
  // the spacing, and the chirp that it ended keeps its pair.
  logic discard_ahead;
  logic discard_framed;
  logic start_blocked;

  assign discard_framed = front_advance & beat_valid & beat_discard;
  assign start_blocked  = discard_ahead | (in_valid & in_discard);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_ahead <= 1'b0;
    end else begin
      discard_ahead <= (in_valid & in_discard) | (discard_ahead & ~discard_framed);
    end
  end

  assign chirp_full   = sample_count[9];
  assign start_wanted = beat_valid & ~beat_discard & beat_start & (~beat_down | pair_open) & ~start_blocked;

  assign close_full     = in_chirp & chirp_full;
  assign close_cut      = ~close_full & beat_valid & beat_discard & in_chirp;
  assign close_early    = ~close_full & beat_valid & ~beat_discard & beat_start & in_chirp;
  assign open_chirp     = ~in_chirp & start_wanted & cfg_ready & spacing_done;
  assign open_up        = open_chirp & ~beat_down;
  assign open_down      = open_chirp & beat_down;
  assign drop_down      = ~in_chirp & beat_valid & ~beat_discard & beat_start & beat_down & ~pair_open;
  assign continue_chirp = ~close_full & beat_valid & ~beat_discard & ~beat_start & in_chirp;

  // A full chirp or a new start closes the chirp first and keeps the beat,
  // and so does a start that waits for a loaded configuration or spacing.
  assign hold = close_full | close_early | (~in_chirp & start_wanted & ~(cfg_ready & spacing_done));

  assign emit_end    = close_full | close_cut | close_early;
  assign emit_sample = open_chirp | continue_chirp;

  assign open_tag = beat_down ? {pair_sequence, 1'b0, pair_slot, 1'b1} : {next_sequence, 1'b0, cfg_slot, 1'b0};

  assign acquire      = advance & open_chirp;
  assign acquire_slot = beat_down ? pair_slot : cfg_slot;

  logic frame_clk;

  rve_clock_gate u_frame_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (advance & open_chirp),
    .test_enable (1'b0),
    .gclk        (frame_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_chirp      <= 1'b0;
      sample_count  <= '0;
      pair_open     <= 1'b0;
      pair_slot     <= 1'b0;
      pair_sequence <= '0;
      next_sequence <= '0;
    end else if (advance) begin
      if (emit_end) begin
        in_chirp <= 1'b0;
      end else if (open_chirp) begin
        in_chirp <= 1'b1;
      end

      if (open_chirp) begin
        sample_count <= 10'd1;
      end else if (continue_chirp) begin
        sample_count <= sample_count + 10'd1;
      end

      if (open_up) begin
        pair_open     <= 1'b1;
        pair_slot     <= cfg_slot;
        pair_sequence <= next_sequence;
        next_sequence <= next_sequence + 8'd1;
      end else if (open_down | drop_down | (beat_valid & beat_discard)) begin
        pair_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      chirp_tag <= '0;
    end else begin
      chirp_tag <= open_tag;
    end
  end

  // ===========================================================================
  // Angle difference
  // ===========================================================================

  logic        delta_valid;
  logic        delta_first;
  logic        delta_end;
  logic        delta_cut;
  logic [10:0] delta_tag;
  logic [11:0] delta_beat_i;
  logic [11:0] delta_beat_q;
  logic [15:0] delta_angle;
  logic [15:0] last_angle;
  logic        delta_load;
  logic        delta_clk;
  logic        angle_clk;

  assign delta_load = advance & (emit_end | emit_sample);

  rve_clock_gate u_delta_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (delta_load),
    .test_enable (1'b0),
    .gclk        (delta_clk)
  );

  rve_clock_gate u_angle_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (advance & emit_sample),
    .test_enable (1'b0),
    .gclk        (angle_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
    end else if (advance) begin
      delta_valid <= emit_end | emit_sample;
    end
  end

  always_ff @(posedge delta_clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_first  <= 1'b0;
      delta_end    <= 1'b0;
      delta_cut    <= 1'b0;
      delta_tag    <= '0;
      delta_beat_i <= '0;
      delta_beat_q <= '0;
      delta_angle  <= '0;
    end else begin
      delta_first  <= open_chirp;
      delta_end    <= emit_end;
      delta_cut    <= close_cut;
      delta_tag    <= open_chirp ? open_tag : chirp_tag;
      delta_beat_i <= beat_i;
      delta_beat_q <= beat_q;
      delta_angle  <= beat_angle - last_angle;
    end
  end

  always_ff @(posedge angle_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_angle <= '0;
    end else begin
      last_angle <= beat_angle;
    end
  end

  // ===========================================================================
  // Unwrap and direction
  // ===========================================================================

  // The accumulator holds p = -u on a down chirp, so it subtracts the angle
  // steps instead of negating the sum.

  logic        unwrap_valid;
  logic        unwrap_first;
  logic        unwrap_end;
  logic        unwrap_cut;
  logic [10:0] unwrap_tag;
  logic [12:0] unwrap_beat_i;
  logic [12:0] unwrap_beat_q;
  logic [23:0] unwrap_phase;
  logic [23:0] step_signed;
  logic [23:0] phase_sum;
  logic        phase_carry;
  logic        delta_down;
  logic        unwrap_clk;

  assign delta_down  = delta_tag[0];
  assign step_signed = {{8{delta_angle[15]}}, delta_angle} ^ {24{delta_down}};

  rve_prefix_adder #(
    .WIDTH (24)
  ) u_unwrap_adder (
    .a         (unwrap_phase),
    .b         (step_signed),
    .carry_in  (delta_down),
    .sum       (phase_sum),
    .carry_out (phase_carry)
  );

  rve_clock_gate u_unwrap_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (advance & delta_valid),
    .test_enable (1'b0),
    .gclk        (unwrap_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unwrap_valid <= 1'b0;
    end else if (advance) begin
      unwrap_valid <= delta_valid;
    end
  end

  always_ff @(posedge unwrap_clk or negedge rst_n) begin
    if (!rst_n) begin
      unwrap_first  <= 1'b0;
      unwrap_end    <= 1'b0;
      unwrap_cut    <= 1'b0;
      unwrap_tag    <= '0;
      unwrap_beat_i <= '0;
      unwrap_beat_q <= '0;
      unwrap_phase  <= '0;
    end else begin
      unwrap_first  <= delta_first;
      unwrap_end    <= delta_end;
      unwrap_cut    <= delta_cut;
      unwrap_tag    <= delta_tag;
      unwrap_beat_i <= {delta_beat_i[11], delta_beat_i};
      unwrap_beat_q <= delta_down ? -{delta_beat_q[11], delta_beat_q} : {delta_beat_q[11], delta_beat_q};
      if (delta_first) begin
        unwrap_phase <= '0;
      end else if (!delta_end) begin
        unwrap_phase <= phase_sum;
      end
    end
  end

  // ===========================================================================
  // Output buffer
  // ===========================================================================

  logic [OUT_W-1:0] unwrap_beat;
  logic [OUT_W-1:0] out_beat;
  logic [OUT_W-1:0] skid_beat;
  logic             push;
  logic             skid_valid;
  logic             skid_valid_next;
  logic             out_load;
  logic             skid_load;
  logic             out_clk;
  logic             skid_clk;

  assign unwrap_beat = {unwrap_first, unwrap_end, unwrap_cut, unwrap_tag, unwrap_phase, unwrap_beat_i, unwrap_beat_q};

  assign push            = advance & unwrap_valid;
  assign out_load        = skid_valid ? out_ready : (push & (~out_valid | out_ready));
  assign skid_load       = push & out_valid & ~out_ready;
  assign skid_valid_next = skid_valid ? ~out_ready : skid_load;

  rve_clock_gate u_out_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (out_load),
    .test_enable (1'b0),
    .gclk        (out_clk)
  );

  rve_clock_gate u_skid_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (skid_load),
    .test_enable (1'b0),
    .gclk        (skid_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      advance    <= 1'b0;
    end else begin
      out_valid  <= skid_valid | push | (out_valid & ~out_ready);
      skid_valid <= skid_valid_next;
      advance    <= ~skid_valid_next;
    end
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_beat <= '0;
    end else begin
      out_beat <= skid_valid ? skid_beat : unwrap_beat;
    end
  end

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_beat <= '0;
    end else begin
      skid_beat <= unwrap_beat;
    end
  end

  assign {out_first, out_end, out_cut, out_tag, out_phase, out_beat_i, out_beat_q} = out_beat;

endmodule
