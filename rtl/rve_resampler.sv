// =============================================================================
// rve_resampler.sv : phase-step resampling of the beat signal
// =============================================================================

module rve_resampler (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] start_phase [2],
  input  logic [31:0] phase_step [2],

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_first,
  input  logic        in_end,
  input  logic        in_cut,
  input  logic [10:0] in_tag,
  input  logic [23:0] in_phase,
  input  logic [12:0] in_beat_i,
  input  logic [12:0] in_beat_q,

  output logic        out_valid,
  output logic        out_last,
  output logic [10:0] out_tag,
  output logic [7:0]  out_index,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        zero_fill
);

  localparam int BEAT_W    = 64;
  localparam int PAYLOAD_W = 58;
  localparam int STAGES    = 12;

  // ===========================================================================
  // Input buffer
  // ===========================================================================

  // A head register and a skid register keep in_ready a flop, so the loop
  // decision never reaches the phase unit in the same cycle.

  logic [BEAT_W-1:0] in_beat;
  logic              in_take;
  logic              head_valid;
  logic [BEAT_W-1:0] head;
  logic              skid_valid;
  logic [BEAT_W-1:0] skid;
  logic              pop;
  logic              head_load;
  logic              skid_load;
  logic              skid_valid_next;
  logic              head_clk;
  logic              skid_clk;

  assign in_beat = {in_first, in_end, in_cut, in_tag, in_phase, in_beat_i, in_beat_q};
  assign in_take = in_valid & in_ready;

  assign head_load       = skid_valid ? pop : (in_take & (pop | ~head_valid));
  assign skid_load       = in_take & head_valid & ~pop;
  assign skid_valid_next = skid_valid ? ~pop : skid_load;

  rve_clock_gate u_head_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (head_load),
    .test_enable (1'b0),
    .gclk        (head_clk)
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
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      head_valid <= skid_valid | in_take | (head_valid & ~pop);
      skid_valid <= skid_valid_next;
      in_ready   <= ~skid_valid_next;
    end
  end

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= skid_valid ? skid : in_beat;
    end
  end

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid <= '0;
    end else begin
      skid <= in_beat;
    end
  end

  logic        head_first;
  logic        head_end;
  logic        head_cut;
  logic [10:0] head_tag;
  logic [23:0] head_phase;
  logic [25:0] head_beat;

  assign head_first = head[63];
  assign head_end   = head[62];
  assign head_cut   = head[61];
  assign head_tag   = head[60:50];
  assign head_phase = head[49:26];
  assign head_beat  = head[25:0];

  // ===========================================================================
  // Phase-step loop
  // ===========================================================================

  // The current target and the next one are both held, so one cycle compares
  // each against the current sample and knows whether the interval is done
  // without waiting for the add. Targets are compared on bits 31:8 only,
  // because the sample phase carries eight zero fraction bits.

  logic        active;
  logic        filling;
  logic        interval_valid;
  logic        targets_done;
  logic [7:0]  index;
  logic        fresh;
  logic [31:0] target;
  logic [31:0] target_next;
  logic [31:0] step;
  logic [10:0] tag;
  logic [23:0] phase_prev;
  logic [23:0] phase_cur;
  logic [25:0] beat_prev;
  logic [25:0] beat_cur;

  logic        target_at_or_above;
  logic        next_at_or_above;
  logic        index_last;
  logic        emit_point;
  logic        emit_fill;
  logic        emit;
  logic        stay;
  logic        start;
  logic        take_sample;
  logic        take_end;
  logic        done_after;

  // Signed compares as unsigned ones, with the sign bits inverted
  rve_prefix_compare #(
    .WIDTH (24)
  ) u_compare_target (
    .a        ({~target[31], target[30:8]}),
    .b        ({~phase_cur[23], phase_cur[22:0]}),
    .at_least (target_at_or_above)
  );

  rve_prefix_compare #(
    .WIDTH (24)
  ) u_compare_next (
    .a        ({~target_next[31], target_next[30:8]}),
    .b        ({~phase_cur[23], phase_cur[22:0]}),
    .at_least (next_at_or_above)
  );

  assign index_last = &index;

  assign emit_point = active & interval_valid & ~targets_done & ~target_at_or_above;
  assign emit_fill  = filling;
  assign emit       = emit_point | emit_fill;
  assign stay       = emit_point & ~index_last & ~next_at_or_above;

  assign pop         = head_valid & ~filling & ~stay;
  assign start       = pop & ~active & head_first & ~head_end;
  assign take_sample = pop & active & ~head_end;
  assign take_end    = pop & active & head_end;
  assign done_after  = targets_done | (emit & index_last);

  // Loop control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active         <= 1'b0;
      filling        <= 1'b0;
      interval_valid <= 1'b0;
      targets_done   <= 1'b0;
      index          <= '0;
      fresh          <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (take_end) begin
        active <= 1'b0;
      end

      if (take_end) begin
        filling <= ~done_after;
      end else if (emit_fill & index_last) begin
        filling <= 1'b0;
      end

      if (start) begin
        interval_valid <= 1'b0;
      end else if (take_sample) begin
        interval_valid <= 1'b1;
      end

      // Selected by registered state, so the late enable only gates the load
      if (start | emit) begin
        targets_done <= (active | filling) & index_last;
        index        <= (active | filling) ? index + 8'd1 : 8'd0;
      end

      fresh <= start;
    end
  end

  // Targets
  logic [31:0] sum_base;
  logic [31:0] sum;
  logic        sum_carry;
  logic        target_load;
  logic        target_next_load;
  logic        target_clk;
  logic        target_next_clk;
  logic        chirp_clk;

  assign sum_base = fresh ? target : target_next;

  rve_prefix_adder #(
    .WIDTH (32)
  ) u_step_adder (
    .a         (sum_base),
    .b         (step),
    .carry_in  (1'b0),
    .sum       (sum),
    .carry_out (sum_carry)
  );

  assign target_load      = start | emit_point;
  assign target_next_load = fresh | emit_point;

  rve_clock_gate u_target_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (target_load),
    .test_enable (1'b0),
    .gclk        (target_clk)
  );

  rve_clock_gate u_target_next_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (target_next_load),
    .test_enable (1'b0),
    .gclk        (target_next_clk)
  );

  rve_clock_gate u_chirp_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (start),
    .test_enable (1'b0),
    .gclk        (chirp_clk)
  );

  always_ff @(posedge target_clk or negedge rst_n) begin
    if (!rst_n) begin
      target <= '0;
    end else begin
      target <= active ? target_next : start_phase[head_tag[1]];
    end
  end

  always_ff @(posedge target_next_clk or negedge rst_n) begin
    if (!rst_n) begin
      target_next <= '0;
    end else begin
      target_next <= sum;
    end
  end

  always_ff @(posedge chirp_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      tag  <= '0;
    end else begin
      step <= phase_step[head_tag[1]];
      tag  <= head_tag;
    end
  end

  // Interval samples
  logic sample_load;
  logic sample_clk;

  assign sample_load = start | take_sample;

  rve_clock_gate u_sample_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (sample_load),
    .test_enable (1'b0),
    .gclk        (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_prev <= '0;
      phase_cur  <= '0;
      beat_prev  <= '0;
      beat_cur   <= '0;
    end else begin
      phase_prev <= phase_cur;
      phase_cur  <= head_phase;
      beat_prev  <= beat_cur;
      beat_cur   <= head_beat;
    end
  end

  // ===========================================================================
  // Chirp tags
  // ===========================================================================

  // The tag with the cut bit of the end marker waits here for the chirp's
  // last point. Two entries are enough, because the chirp after next cannot
  // end before 256 more targets have left the loop.

  logic        tag_write;
  logic        tag_read;
  logic [10:0] tag_even;
  logic [10:0] tag_odd;
  logic [10:0] tag_closed;
  logic        tag_even_clk;
  logic        tag_odd_clk;

  assign tag_closed = {tag[10:3], head_cut, tag[1:0]};

  rve_clock_gate u_tag_even_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (take_end & ~tag_write),
    .test_enable (1'b0),
    .gclk        (tag_even_clk)
  );

  rve_clock_gate u_tag_odd_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (take_end & tag_write),
    .test_enable (1'b0),
    .gclk        (tag_odd_clk)
  );

  always_ff @(posedge tag_even_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_even <= '0;
    end else begin
      tag_even <= tag_closed;
    end
  end

  always_ff @(posedge tag_odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_odd <= '0;
    end else begin
      tag_odd <= tag_closed;
    end
  end

  // ===========================================================================
  // Emitted point
  // ===========================================================================

  // The numerator T - P(n-1) splits into the integer part T[31:8] - p(n-1)
  // and the eight fraction bits of T. The denominator is 256 times the phase
  // difference, so the divider works on p(n) - p(n-1) alone.

  logic        emit_valid;
  logic        emit_load;
  logic        emit_clk;
  logic        emit_has_point;
  logic        emit_zero;
  logic        emit_end;
  logic [24:0] emit_integer;
  logic [7:0]  emit_fraction;
  logic [23:0] emit_divisor;
  logic [12:0] emit_beat_i;
  logic [12:0] emit_beat_q;
  logic [13:0] emit_delta_i;
  logic [13:0] emit_delta_q;

  assign emit_load = emit | take_end;

  rve_clock_gate u_emit_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (emit_load),
    .test_enable (1'b0),
    .gclk        (emit_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
      zero_fill  <= 1'b0;
    end else begin
      emit_valid <= emit_load;
      zero_fill  <= emit_fill;
    end
  end

  always_ff @(posedge emit_clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_has_point <= 1'b0;
      emit_zero      <= 1'b0;
      emit_end       <= 1'b0;
      emit_integer   <= '0;
      emit_fraction  <= '0;
      emit_divisor   <= '0;
      emit_beat_i    <= '0;
      emit_beat_q    <= '0;
      emit_delta_i   <= '0;
      emit_delta_q   <= '0;
    end else begin
      emit_has_point <= emit;
      emit_zero      <= emit_fill;
      emit_end       <= take_end;
      emit_integer   <= {target[31], target[31:8]} - {phase_prev[23], phase_prev};
      emit_fraction  <= target[7:0];
      emit_divisor   <= phase_cur - phase_prev;
      emit_beat_i    <= beat_prev[25:13];
      emit_beat_q    <= beat_prev[12:0];
      emit_delta_i   <= {beat_cur[25], beat_cur[25:13]} - {beat_prev[25], beat_prev[25:13]};
      emit_delta_q   <= {beat_cur[12], beat_cur[12:0]} - {beat_prev[12], beat_prev[12:0]};
    end
  end

  // ===========================================================================
  // Fraction divider
  // ===========================================================================

  // f = floor(num * 16 / d) with num = 256 * integer + fraction. The integer
  // part is the first remainder, and the fraction bits and four zeros are the
  // twelve digits shifted in. A target at or before P(n-1) gives f = 0.

  logic                 positive;
  logic                 divide_valid [STAGES+1];
  logic [23:0]          divide_remainder [STAGES+1];
  logic [11:0]          divide_digits [STAGES+1];
  logic [23:0]          divide_divisor [STAGES+1];
  logic [PAYLOAD_W-1:0] divide_payload [STAGES+1];

  assign positive = ~emit_integer[24] & ((|emit_integer[23:0]) | (|emit_fraction));

  assign divide_valid[0]     = emit_valid;
  assign divide_remainder[0] = emit_integer[23:0];
  assign divide_digits[0]    = {emit_fraction, 4'b0000};
  assign divide_divisor[0]   = emit_divisor;
  assign divide_payload[0]   = {positive, emit_has_point, emit_zero, emit_end,
                                emit_beat_i, emit_beat_q, emit_delta_i, emit_delta_q};

  for (genvar s = 0; s < STAGES; s++) begin : g_divide
    rve_resampler_divide_stage #(
      .PAYLOAD_W (PAYLOAD_W)
    ) u_stage (
      .clk           (clk),
      .rst_n         (rst_n),
      .in_valid      (divide_valid[s]),
      .in_remainder  (divide_remainder[s]),
      .in_digits     (divide_digits[s]),
      .in_divisor    (divide_divisor[s]),
      .in_payload    (divide_payload[s]),
      .out_valid     (divide_valid[s+1]),
      .out_remainder (divide_remainder[s+1]),
      .out_digits    (divide_digits[s+1]),
      .out_divisor   (divide_divisor[s+1]),
      .out_payload   (divide_payload[s+1])
    );
  end

  // ===========================================================================
  // Fraction register
  // ===========================================================================

  logic        quotient_positive;
  logic        quotient_point;
  logic        quotient_zero;
  logic        quotient_end;
  logic [12:0] quotient_beat_i;
  logic [12:0] quotient_beat_q;
  logic [13:0] quotient_delta_i;
  logic [13:0] quotient_delta_q;

  assign {quotient_positive, quotient_point, quotient_zero, quotient_end,
          quotient_beat_i, quotient_beat_q, quotient_delta_i, quotient_delta_q} = divide_payload[STAGES];

  // The fraction is registered ahead of the multipliers, because each of its
  // bits selects a partial product in both of them.
  logic        fraction_valid;
  logic        fraction_clk;
  logic        fraction_point;
  logic        fraction_zero;
  logic        fraction_end;
  logic [11:0] fraction;
  logic [12:0] fraction_beat_i;
  logic [12:0] fraction_beat_q;
  logic [13:0] fraction_delta_i;
  logic [13:0] fraction_delta_q;

  rve_clock_gate u_fraction_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (divide_valid[STAGES]),
    .test_enable (1'b0),
    .gclk        (fraction_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction_valid <= 1'b0;
    end else begin
      fraction_valid <= divide_valid[STAGES];
    end
  end

  always_ff @(posedge fraction_clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction_point   <= 1'b0;
      fraction_zero    <= 1'b0;
      fraction_end     <= 1'b0;
      fraction         <= '0;
      fraction_beat_i  <= '0;
      fraction_beat_q  <= '0;
      fraction_delta_i <= '0;
      fraction_delta_q <= '0;
    end else begin
      fraction_point   <= quotient_point;
      fraction_zero    <= quotient_zero;
      fraction_end     <= quotient_end;
      fraction         <= quotient_positive ? divide_digits[STAGES] : 12'd0;
      fraction_beat_i  <= quotient_beat_i;
      fraction_beat_q  <= quotient_beat_q;
      fraction_delta_i <= quotient_delta_i;
      fraction_delta_q <= quotient_delta_q;
    end
  end

  // ===========================================================================
  // Interpolation in carry-save form
  // ===========================================================================

  logic        product_valid;
  logic        product_clk;
  logic        product_point;
  logic        product_zero;
  logic        product_end;
  logic [25:0] product_i_sum;
  logic [25:0] product_i_carry;
  logic [25:0] product_q_sum;
  logic [25:0] product_q_carry;
  logic [25:0] interpolation_i_sum;
  logic [25:0] interpolation_i_carry;
  logic [25:0] interpolation_q_sum;
  logic [25:0] interpolation_q_carry;

  rve_resampler_multiply u_multiply_i (
    .base     (fraction_beat_i),
    .delta    (fraction_delta_i),
    .fraction (fraction),
    .sum      (interpolation_i_sum),
    .carry    (interpolation_i_carry)
  );

  rve_resampler_multiply u_multiply_q (
    .base     (fraction_beat_q),
    .delta    (fraction_delta_q),
    .fraction (fraction),
    .sum      (interpolation_q_sum),
    .carry    (interpolation_q_carry)
  );

  rve_clock_gate u_product_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (fraction_valid),
    .test_enable (1'b0),
    .gclk        (product_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= fraction_valid;
    end
  end

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_point   <= 1'b0;
      product_zero    <= 1'b0;
      product_end     <= 1'b0;
      product_i_sum   <= '0;
      product_i_carry <= '0;
      product_q_sum   <= '0;
      product_q_carry <= '0;
    end else begin
      product_point   <= fraction_point;
      product_zero    <= fraction_zero;
      product_end     <= fraction_end;
      product_i_sum   <= interpolation_i_sum;
      product_i_carry <= interpolation_i_carry;
      product_q_sum   <= interpolation_q_sum;
      product_q_carry <= interpolation_q_carry;
    end
  end

  // ===========================================================================
  // Output
  // ===========================================================================

  // Points leave in index order, so a counter gives the index. Point 255
  // carries the cut bit of the end marker, which can arrive long after the
  // point when the targets run out before the chirp does. The point is then
  // held until its end marker has passed the divider.

  logic [25:0] interpolated_i;
  logic [25:0] interpolated_q;
  logic [15:0] value_i;
  logic [15:0] value_q;

  rve_prefix_adder #(
    .WIDTH (26)
  ) u_total_i (
    .a         (product_i_sum),
    .b         (product_i_carry),
    .carry_in  (1'b0),
    .sum       (interpolated_i),
    .carry_out ()
  );

  rve_prefix_adder #(
    .WIDTH (26)
  ) u_total_q (
    .a         (product_q_sum),
    .b         (product_q_carry),
    .carry_in  (1'b0),
    .sum       (interpolated_q),
    .carry_out ()
  );

  assign value_i = product_zero ? 16'd0 : {interpolated_i[24:12], 3'b000};
  assign value_q = product_zero ? 16'd0 : {interpolated_q[24:12], 3'b000};

  logic [7:0]  point_count;
  logic        count_last;
  logic        held_valid;
  logic [15:0] held_i;
  logic [15:0] held_q;
  logic        end_seen;
  logic        point_arrived;
  logic        point_last;
  logic        point_out;
  logic        held_out;
  logic        held_load;
  logic        last_out;
  logic        out_load;
  logic        held_clk;
  logic        out_clk;

  assign point_arrived = product_valid & product_point;
  assign point_last    = point_arrived & count_last;
  assign point_out     = point_arrived & (~point_last | product_end | end_seen);
  assign held_out      = product_valid & product_end & held_valid;
  assign held_load     = point_last & ~product_end & ~end_seen;
  assign last_out      = (point_out & point_last) | held_out;
  assign out_load      = point_out | held_out;

  rve_clock_gate u_held_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (held_load),
    .test_enable (1'b0),
    .gclk        (held_clk)
  );

  rve_clock_gate u_out_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (out_load),
    .test_enable (1'b0),
    .gclk        (out_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_count <= '0;
      count_last  <= 1'b0;
      held_valid  <= 1'b0;
      end_seen    <= 1'b0;
      tag_write   <= 1'b0;
      tag_read    <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      if (point_arrived) begin
        point_count <= point_count + 8'd1;
        count_last  <= (point_count == 8'd254);
      end

      if (held_load) begin
        held_valid <= 1'b1;
      end else if (held_out) begin
        held_valid <= 1'b0;
      end

      if (product_valid & product_end & ~point_last & ~held_valid) begin
        end_seen <= 1'b1;
      end else if (last_out) begin
        end_seen <= 1'b0;
      end

      if (take_end) begin
        tag_write <= ~tag_write;
      end

      if (last_out) begin
        tag_read <= ~tag_read;
      end

      out_valid <= out_load;
    end
  end

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_i <= '0;
      held_q <= '0;
    end else begin
      held_i <= value_i;
      held_q <= value_q;
    end
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_last  <= 1'b0;
      out_tag   <= '0;
      out_index <= '0;
      out_i     <= '0;
      out_q     <= '0;
    end else begin
      out_last  <= last_out;
      out_tag   <= tag_read ? tag_odd : tag_even;
      out_index <= held_out ? 8'd255 : point_count;
      out_i     <= held_out ? held_i : value_i;
      out_q     <= held_out ? held_q : value_q;
    end
  end

endmodule
