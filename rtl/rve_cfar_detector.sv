// =============================================================================
// rve_cfar_detector.sv : CFAR window, training sum and threshold test
// =============================================================================

module rve_cfar_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [7:0]  scale,
  input  logic        data_valid,
  input  logic [31:0] data,
  output logic        detect,
  output logic        detect_last,
  output logic [31:0] detect_power,
  output logic [7:0]  detect_bin
);

  // ===========================================================================
  // Window of 13 bins
  // ===========================================================================

  // window[0] holds the newest bin, so with bin k + 6 just shifted in, the bin
  // under test k sits in window[6] and the training bins in 0..3 and 9..12.
  logic [31:0] window [13];
  logic        window_clock;
  logic [7:0]  data_bin;
  logic        window_valid;
  logic [7:0]  window_bin;

  rve_clock_gate u_window_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (data_valid),
    .test_enable (1'b0),
    .gclk        (window_clock)
  );

  always_ff @(posedge window_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int position = 0; position < 13; position++) begin
        window[position] <= '0;
      end
    end else begin
      window[0] <= data;
      for (int position = 1; position < 13; position++) begin
        window[position] <= window[position - 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_bin     <= 8'd0;
      window_valid <= 1'b0;
      window_bin   <= 8'd0;
    end else begin
      if (start) begin
        data_bin <= 8'd0;
      end else if (data_valid) begin
        data_bin <= data_bin + 8'd1;
      end
      window_valid <= data_valid & (data_bin >= 8'd12);
      window_bin   <= data_bin - 8'd6;
    end
  end

  // ===========================================================================
  // Stage 1: training sum in carry-save form, local maximum
  // ===========================================================================

  // The eight training bins are reduced to two words by four carry-save
  // levels. 35 bits hold the whole sum, so nothing is lost modulo 2^35.
  logic [34:0] training_row [8];
  logic [34:0] level1_sum [2];
  logic [34:0] level1_carry [2];
  logic [34:0] level2_sum [2];
  logic [34:0] level2_carry [2];
  logic [34:0] level3_sum;
  logic [34:0] level3_carry;
  logic [34:0] training_sum_next;
  logic [34:0] training_carry_next;
  logic        above_lower;
  logic        not_below_upper;

  assign training_row[0] = 35'(window[0]);
  assign training_row[1] = 35'(window[1]);
  assign training_row[2] = 35'(window[2]);
  assign training_row[3] = 35'(window[3]);
  assign training_row[4] = 35'(window[9]);
  assign training_row[5] = 35'(window[10]);
  assign training_row[6] = 35'(window[11]);
  assign training_row[7] = 35'(window[12]);

  rve_cfar_compress #(.WIDTH(35)) u_training_level1a (
    .a (training_row[0]), .b (training_row[1]), .c (training_row[2]),
    .sum (level1_sum[0]), .carry (level1_carry[0])
  );

  rve_cfar_compress #(.WIDTH(35)) u_training_level1b (
    .a (training_row[3]), .b (training_row[4]), .c (training_row[5]),
    .sum (level1_sum[1]), .carry (level1_carry[1])
  );

  rve_cfar_compress #(.WIDTH(35)) u_training_level2a (
    .a (level1_sum[0]), .b (level1_carry[0]), .c (level1_sum[1]),
    .sum (level2_sum[0]), .carry (level2_carry[0])
  );

  rve_cfar_compress #(.WIDTH(35)) u_training_level2b (
    .a (level1_carry[1]), .b (training_row[6]), .c (training_row[7]),
    .sum (level2_sum[1]), .carry (level2_carry[1])
  );

  rve_cfar_compress #(.WIDTH(35)) u_training_level3 (
    .a (level2_sum[0]), .b (level2_carry[0]), .c (level2_sum[1]),
    .sum (level3_sum), .carry (level3_carry)
  );

  rve_cfar_compress #(.WIDTH(35)) u_training_level4 (
    .a (level3_sum), .b (level3_carry), .c (level2_carry[1]),
    .sum (training_sum_next), .carry (training_carry_next)
  );

  // Comparisons as carries: a + ~b carries out exactly when a > b, and with a
  // carry in when a >= b.
  rve_cfar_carry #(.WIDTH(32)) u_above_lower (
    .a (window[6]), .b (~window[7]), .carry_in (1'b0), .carry_out (above_lower)
  );

  rve_cfar_carry #(.WIDTH(32)) u_not_below_upper (
    .a (window[6]), .b (~window[5]), .carry_in (1'b1), .carry_out (not_below_upper)
  );

  logic [34:0] training_partial;
  logic [34:0] training_carry;
  logic        s1_candidate;
  logic        s1_last;
  logic [31:0] s1_power;
  logic [7:0]  s1_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      training_partial <= '0;
      training_carry   <= '0;
      s1_candidate     <= 1'b0;
      s1_last          <= 1'b0;
      s1_power         <= '0;
      s1_bin           <= '0;
    end else begin
      training_partial <= training_sum_next;
      training_carry   <= training_carry_next;
      s1_candidate     <= window_valid & above_lower & not_below_upper;
      s1_last          <= window_valid & (window_bin == 8'd249);
      s1_power         <= window[6];
      s1_bin           <= window_bin;
    end
  end

  // ===========================================================================
  // Stage 2: training sum
  // ===========================================================================

  logic [34:0] training_sum_total;

  rve_prefix_adder #(.WIDTH(35)) u_training_sum (
    .a (training_partial), .b (training_carry), .carry_in (1'b0),
    .sum (training_sum_total), .carry_out ()
  );

  logic [34:0] training_sum;
  logic        s2_candidate;
  logic        s2_last;
  logic [31:0] s2_power;
  logic [7:0]  s2_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      training_sum <= '0;
      s2_candidate <= 1'b0;
      s2_last      <= 1'b0;
      s2_power     <= '0;
      s2_bin       <= '0;
    end else begin
      training_sum <= training_sum_total;
      s2_candidate <= s1_candidate;
      s2_last      <= s1_last;
      s2_power     <= s1_power;
      s2_bin       <= s1_bin;
    end
  end

  // ===========================================================================
  // Stage 3: scale times training sum in carry-save form
  // ===========================================================================

  // The product is below 2040 * 2^32, so 44 bits hold it and also the signed
  // difference taken in stage 4.
  logic [43:0] term [8];
  logic [43:0] term1_sum [2];
  logic [43:0] term1_carry [2];
  logic [43:0] term2_sum [2];
  logic [43:0] term2_carry [2];
  logic [43:0] term3_sum;
  logic [43:0] term3_carry;
  logic [43:0] product_sum_next;
  logic [43:0] product_carry_next;

  for (genvar weight = 0; weight < 8; weight++) begin : g_term
    assign term[weight] = scale[weight] ? (44'(training_sum) << weight) : 44'd0;
  end

  rve_cfar_compress #(.WIDTH(44)) u_product_level1a (
    .a (term[0]), .b (term[1]), .c (term[2]),
    .sum (term1_sum[0]), .carry (term1_carry[0])
  );

  rve_cfar_compress #(.WIDTH(44)) u_product_level1b (
    .a (term[3]), .b (term[4]), .c (term[5]),
    .sum (term1_sum[1]), .carry (term1_carry[1])
  );

  rve_cfar_compress #(.WIDTH(44)) u_product_level2a (
    .a (term1_sum[0]), .b (term1_carry[0]), .c (term1_sum[1]),
    .sum (term2_sum[0]), .carry (term2_carry[0])
  );

  rve_cfar_compress #(.WIDTH(44)) u_product_level2b (
    .a (term1_carry[1]), .b (term[6]), .c (term[7]),
    .sum (term2_sum[1]), .carry (term2_carry[1])
  );

  rve_cfar_compress #(.WIDTH(44)) u_product_level3 (
    .a (term2_sum[0]), .b (term2_carry[0]), .c (term2_sum[1]),
    .sum (term3_sum), .carry (term3_carry)
  );

  rve_cfar_compress #(.WIDTH(44)) u_product_level4 (
    .a (term3_sum), .b (term3_carry), .c (term2_carry[1]),
    .sum (product_sum_next), .carry (product_carry_next)
  );

  logic [43:0] product_sum;
  logic [43:0] product_carry;
  logic        s3_candidate;
  logic        s3_last;
  logic [31:0] s3_power;
  logic [7:0]  s3_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_sum   <= '0;
      product_carry <= '0;
      s3_candidate  <= 1'b0;
      s3_last       <= 1'b0;
      s3_power      <= '0;
      s3_bin        <= '0;
    end else begin
      product_sum   <= product_sum_next;
      product_carry <= product_carry_next;
      s3_candidate  <= s2_candidate;
      s3_last       <= s2_last;
      s3_power      <= s2_power;
      s3_bin        <= s2_bin;
    end
  end

  // ===========================================================================
  // Stage 4: threshold test
  // ===========================================================================

  // P * 8 > S + C exactly when P * 8 + ~S + ~C + 1, which is the difference
  // less one, is not negative. Only the sign bit of that sum is formed.
  logic [43:0] scaled_power;
  logic [43:0] difference_sum;
  logic [43:0] difference_carry;
  logic        sign_carry;
  logic        above_threshold;

  assign scaled_power = {9'd0, s3_power, 3'b000};

  rve_cfar_compress #(.WIDTH(44)) u_difference (
    .a (scaled_power), .b (~product_sum), .c (~product_carry),
    .sum (difference_sum), .carry (difference_carry)
  );

  rve_cfar_carry #(.WIDTH(43)) u_sign_carry (
    .a (difference_sum[42:0]), .b (difference_carry[42:0]), .carry_in (1'b1),
    .carry_out (sign_carry)
  );

  assign above_threshold = ~(difference_sum[43] ^ difference_carry[43] ^ sign_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect       <= 1'b0;
      detect_last  <= 1'b0;
      detect_power <= '0;
      detect_bin   <= '0;
    end else begin
      detect       <= s3_candidate & above_threshold;
      detect_last  <= s3_last;
      detect_power <= s3_power;
      detect_bin   <= s3_bin;
    end
  end

endmodule
