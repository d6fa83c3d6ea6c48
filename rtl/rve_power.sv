// =============================================================================
// rve_power.sv : power spectrum into ping-pong spectrum banks
// =============================================================================

module rve_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        in_valid,
  input  logic        in_last,
  input  logic [10:0] in_tag,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,

  output logic        spec_ready,
  output logic [10:0] spec_tag,
  input  logic        spec_read,
  input  logic [7:0]  spec_read_addr,
  output logic [31:0] spec_read_data,
  input  logic        spec_release
);

  // ===========================================================================
  // Bin address
  // ===========================================================================

  // Output i of the transform is bin bitrev8(i), so the bank fills in
  // natural bin order.
  logic [7:0]  index;
  logic [7:0]  bin;
  logic [31:0] square_sum;
  logic [31:0] square_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
    end else if (in_valid) begin
      index <= in_last ? 8'd0 : index + 8'd1;
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      bin[bit_index] = index[7-bit_index];
    end
  end

  // ===========================================================================
  // Operand registers
  // ===========================================================================

  // The transform output is registered here with its Booth digits, so the
  // multiplier cycle starts from local flops.
  logic [7:0] i_one;
  logic [7:0] i_two;
  logic [7:0] i_negative;
  logic [7:0] q_one;
  logic [7:0] q_two;
  logic [7:0] q_negative;

  rve_booth_encode #(
    .WIDTH (16)
  ) u_digits_i (
    .value    (in_i),
    .one      (i_one),
    .two      (i_two),
    .negative (i_negative)
  );

  rve_booth_encode #(
    .WIDTH (16)
  ) u_digits_q (
    .value    (in_q),
    .one      (q_one),
    .two      (q_two),
    .negative (q_negative)
  );

  logic        operand_valid;
  logic        operand_last;
  logic [7:0]  operand_bin;
  logic [15:0] operand_i;
  logic [15:0] operand_q;
  logic [7:0]  operand_i_one;
  logic [7:0]  operand_i_two;
  logic [7:0]  operand_i_negative;
  logic [7:0]  operand_q_one;
  logic [7:0]  operand_q_two;
  logic [7:0]  operand_q_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid      <= 1'b0;
      operand_last       <= 1'b0;
      operand_bin        <= '0;
      operand_i          <= '0;
      operand_q          <= '0;
      operand_i_one      <= '0;
      operand_i_two      <= '0;
      operand_i_negative <= '0;
      operand_q_one      <= '0;
      operand_q_two      <= '0;
      operand_q_negative <= '0;
    end else begin
      operand_valid      <= in_valid;
      operand_last       <= in_valid & in_last;
      operand_bin        <= bin;
      operand_i          <= in_i;
      operand_q          <= in_q;
      operand_i_one      <= i_one;
      operand_i_two      <= i_two;
      operand_i_negative <= i_negative;
      operand_q_one      <= q_one;
      operand_q_two      <= q_two;
      operand_q_negative <= q_negative;
    end
  end

  // ===========================================================================
  // Squares in carry-save form
  // ===========================================================================

  rve_multiply_add #(
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .OUT_WIDTH (32),
    .PRODUCTS  (2),
    .ADDEND    (32'd0)
  ) u_square (
    .a0          (operand_i),
    .b0_one      (operand_i_one),
    .b0_two      (operand_i_two),
    .b0_negative (operand_i_negative),
    .a1          (operand_q),
    .b1_one      (operand_q_one),
    .b1_two      (operand_q_two),
    .b1_negative (operand_q_negative),
    .sum         (square_sum),
    .carry       (square_carry)
  );

  logic        partial_valid;
  logic        partial_last;
  logic [7:0]  partial_bin;
  logic [31:0] partial_sum;
  logic [31:0] partial_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_last  <= 1'b0;
      partial_bin   <= '0;
      partial_sum   <= '0;
      partial_carry <= '0;
    end else begin
      partial_valid <= operand_valid;
      partial_last  <= operand_last;
      partial_bin   <= operand_bin;
      partial_sum   <= square_sum;
      partial_carry <= square_carry;
    end
  end

  // ===========================================================================
  // Write register
  // ===========================================================================

  logic        write;
  logic        write_last;
  logic [7:0]  write_addr;
  logic [31:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write      <= 1'b0;
      write_last <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
    end else begin
      write      <= partial_valid;
      write_last <= partial_last;
      write_addr <= partial_bin;
      write_data <= partial_sum + partial_carry;
    end
  end

  // ===========================================================================
  // Bank state
  // ===========================================================================

  // Banks fill and empty in the same alternating order, so one pointer for
  // each side is enough and the read pointer always names the older bank.
  logic       write_bank;
  logic       read_bank;
  logic [1:0] full;
  logic       frame_start;

  assign frame_start = in_valid & (index == 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      read_bank  <= 1'b0;
      full       <= '0;
    end else begin
      if (write & write_last) begin
        write_bank <= ~write_bank;
      end
      if (spec_release) begin
        read_bank <= ~read_bank;
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (write & write_last & (write_bank == bank[0])) begin
          full[bank] <= 1'b1;
        end else if (spec_release & (read_bank == bank[0])) begin
          full[bank] <= 1'b0;
        end
      end
    end
  end

  assign spec_ready = full[read_bank];

  // ===========================================================================
  // Spectrum banks
  // ===========================================================================

  logic        bank_write  [2];
  logic        bank_enable [2];
  logic [7:0]  bank_addr   [2];
  logic [31:0] bank_data   [2];
  logic [31:0] captured    [2];
  logic [10:0] bank_tag    [2];

  rve_sram_1p_256x32 u_spectrum_ping (
    .scan_mode  (scan_mode),
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .addr       (bank_addr[0]),
    .write_data (write_data),
    .read_data  (bank_data[0])
  );

  rve_sram_1p_256x32 u_spectrum_pong (
    .scan_mode  (scan_mode),
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .addr       (bank_addr[1]),
    .write_data (write_data),
    .read_data  (bank_data[1])
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        tag_load;
    logic        tag_clk;
    logic [10:0] tag_value;

    assign bank_write[bank]  = write & (write_bank == bank[0]);
    assign bank_enable[bank] = bank_write[bank] | (spec_read & (read_bank == bank[0]));
    assign bank_addr[bank]   = bank_write[bank] ? write_addr : spec_read_addr;

    // Read data is captured at the macro pins with no logic in front
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        captured[bank] <= '0;
      end else begin
        captured[bank] <= bank_data[bank];
      end
    end

    assign tag_load = in_valid & in_last & (write_bank == bank[0]);

    rve_clock_gate u_tag_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (tag_load),
      .test_enable (1'b0),
      .gclk        (tag_clk)
    );

    always_ff @(posedge tag_clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_value <= '0;
      end else begin
        tag_value <= in_tag;
      end
    end

    assign bank_tag[bank] = tag_value;
  end

  assign spec_tag = bank_tag[read_bank];

  // ===========================================================================
  // Read data select
  // ===========================================================================

  // The select follows the read by two cycles, so data already on its way
  // keeps its bank across a release.
  logic read_select;
  logic data_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= 1'b0;
      data_select <= 1'b0;
    end else begin
      read_select <= read_bank;
      data_select <= read_select;
    end
  end

  assign spec_read_data = captured[data_select];

  bank_free: assert property (@(posedge clk) disable iff (!rst_n)
    !(frame_start && full[write_bank]));

  read_complete: assert property (@(posedge clk) disable iff (!rst_n)
    !((spec_read || spec_release) && !spec_ready));

endmodule
