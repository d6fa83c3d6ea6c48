// =============================================================================
// rve_fft.sv : radix-2^2 single-path delay feedback FFT, 256 points
// =============================================================================

module rve_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        in_valid,
  input  logic        in_last,
  input  logic [10:0] in_tag,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,

  output logic        out_valid,
  output logic        out_last,
  output logic [10:0] out_tag,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  // Words are {imaginary, real} throughout.

  // ===========================================================================
  // Stage pair 0: delays 128 and 64, twiddles of W_256
  // ===========================================================================

  logic        stage0_valid;
  logic [31:0] stage0_data;
  logic        delay128_read;
  logic [7:0]  delay128_read_addr;
  logic [31:0] delay128_read_data;
  logic        delay128_write;
  logic [7:0]  delay128_write_addr;
  logic [31:0] delay128_write_data;

  rve_fft_memory_stage #(
    .DELAY  (128),
    .ROTATE (1'b0)
  ) u_stage0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_data    ({in_q, in_i}),
    .out_valid  (stage0_valid),
    .out_data   (stage0_data),
    .read       (delay128_read),
    .read_addr  (delay128_read_addr),
    .read_data  (delay128_read_data),
    .write      (delay128_write),
    .write_addr (delay128_write_addr),
    .write_data (delay128_write_data)
  );

  rve_sram_2p_256x32 u_delay128 (
    .scan_mode  (scan_mode),
    .write_clk  (clk),
    .write      (delay128_write),
    .write_addr (delay128_write_addr),
    .write_data (delay128_write_data),
    .read_clk   (clk),
    .read       (delay128_read),
    .read_addr  (delay128_read_addr),
    .read_data  (delay128_read_data)
  );

  logic        stage1_valid;
  logic [31:0] stage1_data;
  logic        delay64_read;
  logic [7:0]  delay64_read_addr;
  logic [31:0] delay64_read_data;
  logic        delay64_write;
  logic [7:0]  delay64_write_addr;
  logic [31:0] delay64_write_data;

  rve_fft_memory_stage #(
    .DELAY  (64),
    .ROTATE (1'b1)
  ) u_stage1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (stage0_valid),
    .in_data    (stage0_data),
    .out_valid  (stage1_valid),
    .out_data   (stage1_data),
    .read       (delay64_read),
    .read_addr  (delay64_read_addr),
    .read_data  (delay64_read_data),
    .write      (delay64_write),
    .write_addr (delay64_write_addr),
    .write_data (delay64_write_data)
  );

  rve_sram_2p_256x32 u_delay64 (
    .scan_mode  (scan_mode),
    .write_clk  (clk),
    .write      (delay64_write),
    .write_addr (delay64_write_addr),
    .write_data (delay64_write_data),
    .read_clk   (clk),
    .read       (delay64_read),
    .read_addr  (delay64_read_addr),
    .read_data  (delay64_read_data)
  );

  logic        twiddle0_valid;
  logic [31:0] twiddle0_data;

  rve_fft_twiddle #(
    .SIZE (256)
  ) u_twiddle0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage1_valid),
    .in_data   (stage1_data),
    .out_valid (twiddle0_valid),
    .out_data  (twiddle0_data)
  );

  // ===========================================================================
  // Stage pair 1: delays 32 and 16, twiddles of W_64
  // ===========================================================================

  logic        stage2_valid;
  logic [31:0] stage2_data;
  logic        delay32_read;
  logic [7:0]  delay32_read_addr;
  logic [31:0] delay32_read_data;
  logic        delay32_write;
  logic [7:0]  delay32_write_addr;
  logic [31:0] delay32_write_data;

  rve_fft_memory_stage #(
    .DELAY  (32),
    .ROTATE (1'b0)
  ) u_stage2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (twiddle0_valid),
    .in_data    (twiddle0_data),
    .out_valid  (stage2_valid),
    .out_data   (stage2_data),
    .read       (delay32_read),
    .read_addr  (delay32_read_addr),
    .read_data  (delay32_read_data),
    .write      (delay32_write),
    .write_addr (delay32_write_addr),
    .write_data (delay32_write_data)
  );

  rve_sram_2p_256x32 u_delay32 (
    .scan_mode  (scan_mode),
    .write_clk  (clk),
    .write      (delay32_write),
    .write_addr (delay32_write_addr),
    .write_data (delay32_write_data),
    .read_clk   (clk),
    .read       (delay32_read),
    .read_addr  (delay32_read_addr),
    .read_data  (delay32_read_data)
  );

  logic        stage3_valid;
  logic [31:0] stage3_data;

  rve_fft_register_stage #(
    .DELAY  (16),
    .ROTATE (1'b1)
  ) u_stage3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage2_valid),
    .in_data   (stage2_data),
    .out_valid (stage3_valid),
    .out_data  (stage3_data)
  );

  logic        twiddle1_valid;
  logic [31:0] twiddle1_data;

  rve_fft_twiddle #(
    .SIZE (64)
  ) u_twiddle1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage3_valid),
    .in_data   (stage3_data),
    .out_valid (twiddle1_valid),
    .out_data  (twiddle1_data)
  );

  // ===========================================================================
  // Stage pair 2: delays 8 and 4, twiddles of W_16
  // ===========================================================================

  logic        stage4_valid;
  logic [31:0] stage4_data;

  rve_fft_register_stage #(
    .DELAY  (8),
    .ROTATE (1'b0)
  ) u_stage4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (twiddle1_valid),
    .in_data   (twiddle1_data),
    .out_valid (stage4_valid),
    .out_data  (stage4_data)
  );

  logic        stage5_valid;
  logic [31:0] stage5_data;

  rve_fft_register_stage #(
    .DELAY  (4),
    .ROTATE (1'b1)
  ) u_stage5 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage4_valid),
    .in_data   (stage4_data),
    .out_valid (stage5_valid),
    .out_data  (stage5_data)
  );

  logic        twiddle2_valid;
  logic [31:0] twiddle2_data;

  rve_fft_twiddle #(
    .SIZE (16)
  ) u_twiddle2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage5_valid),
    .in_data   (stage5_data),
    .out_valid (twiddle2_valid),
    .out_data  (twiddle2_data)
  );

  // ===========================================================================
  // Stage pair 3: delays 2 and 1, no twiddles
  // ===========================================================================

  logic        stage6_valid;
  logic [31:0] stage6_data;

  rve_fft_register_stage #(
    .DELAY  (2),
    .ROTATE (1'b0)
  ) u_stage6 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (twiddle2_valid),
    .in_data   (twiddle2_data),
    .out_valid (stage6_valid),
    .out_data  (stage6_data)
  );

  logic        stage7_valid;
  logic [31:0] stage7_data;

  rve_fft_register_stage #(
    .DELAY  (1),
    .ROTATE (1'b1)
  ) u_stage7 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage6_valid),
    .in_data   (stage6_data),
    .out_valid (stage7_valid),
    .out_data  (stage7_data)
  );

  // ===========================================================================
  // Tag queue
  // ===========================================================================

  // A frame's last input comes at least 256 cycles after the previous one
  // and its last output under 300 cycles after it, so two entries suffice.
  logic [7:0]  out_count;
  logic        frame_done;
  logic        tag_push;
  logic        tag_pop;
  logic        tag_write_ptr;
  logic        tag_read_ptr;
  logic [1:0]  tag_count;
  logic [10:0] tag_entry [2];

  assign frame_done = stage7_valid & (&out_count);
  assign tag_push   = in_valid & in_last;
  assign tag_pop    = frame_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count     <= '0;
      tag_write_ptr <= 1'b0;
      tag_read_ptr  <= 1'b0;
      tag_count     <= '0;
    end else begin
      if (stage7_valid) begin
        out_count <= out_count + 8'd1;
      end
      if (tag_push) begin
        tag_write_ptr <= ~tag_write_ptr;
      end
      if (tag_pop) begin
        tag_read_ptr <= ~tag_read_ptr;
      end
      tag_count <= tag_count + 2'(tag_push) - 2'(tag_pop);
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_tag
    logic        entry_write;
    logic        entry_clk;
    logic [10:0] value;

    assign entry_write = tag_push & (tag_write_ptr == entry[0]);

    rve_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (entry_write),
      .test_enable (1'b0),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= in_tag;
      end
    end

    assign tag_entry[entry] = value;
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
      out_tag   <= '0;
      out_i     <= '0;
      out_q     <= '0;
    end else begin
      out_valid <= stage7_valid;
      out_last  <= frame_done;
      out_tag   <= frame_done ? tag_entry[tag_read_ptr] : 11'd0;
      out_i     <= stage7_data[15:0];
      out_q     <= stage7_data[31:16];
    end
  end

  tag_room: assert property (@(posedge clk) disable iff (!rst_n)
    !(tag_push && !tag_pop && tag_count == 2'd2));

  tag_present: assert property (@(posedge clk) disable iff (!rst_n)
    !(tag_pop && tag_count == 2'd0));

endmodule
