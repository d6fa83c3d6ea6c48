// =============================================================================
// rve_fft_memory_stage.sv : FFT butterfly stage with an SRAM delay line
// =============================================================================

module rve_fft_memory_stage #(
  parameter int DELAY  = 128,
  parameter bit ROTATE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [31:0] in_data,

  output logic        out_valid,
  output logic [31:0] out_data,

  output logic        read,
  output logic [7:0]  read_addr,
  input  logic [31:0] read_data,
  output logic        write,
  output logic [7:0]  write_addr,
  output logic [31:0] write_data
);

  localparam int LOG     = $clog2(DELAY);
  localparam int COUNT_W = LOG + 2;

  // ===========================================================================
  // Position and bank
  // ===========================================================================

  // Blocks alternate between two banks of DELAY words. The bank bit is also
  // the half of the radix-4 block that takes the -j rotation.
  logic [COUNT_W-1:0] count;
  logic [LOG-1:0]     slot;
  logic               second;
  logic               bank;
  logic               pair;
  logic               block_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (in_valid) begin
      count <= count + COUNT_W'(1);
    end
  end

  assign slot      = count[LOG-1:0];
  assign second    = count[LOG];
  assign bank      = count[LOG+1];
  assign pair      = in_valid & second;
  assign block_end = pair & (&slot);

  // ===========================================================================
  // Drain of the differences
  // ===========================================================================

  logic           drain;
  logic [LOG-1:0] drain_slot;
  logic           drain_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain      <= 1'b0;
      drain_slot <= '0;
      drain_bank <= 1'b0;
    end else if (block_end) begin
      drain      <= 1'b1;
      drain_slot <= '0;
      drain_bank <= bank;
    end else if (drain) begin
      drain      <= ~&drain_slot;
      drain_slot <= drain_slot + LOG'(1);
    end
  end

  // ===========================================================================
  // Read request
  // ===========================================================================

  logic [7:0] own_addr;
  logic [7:0] drain_addr;

  assign own_addr   = 8'({bank, slot});
  assign drain_addr = 8'({drain_bank, drain_slot});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read      <= 1'b0;
      read_addr <= '0;
    end else begin
      read      <= pair | drain;
      read_addr <= drain ? drain_addr : own_addr;
    end
  end

  // ===========================================================================
  // Word pipeline to the butterfly
  // ===========================================================================

  // Three steps match the read: address register, macro access, read data
  // register. Stores take the same path as differences, so writes leave in
  // input order and at most one per cycle.
  logic        step_valid  [3];
  logic        step_pair   [3];
  logic        step_drain  [3];
  logic        step_rotate [3];
  logic [7:0]  step_addr   [3];
  logic [31:0] step_data   [3];
  logic        swap;

  // The halves of a rotated input swap on the way, see rve_fft_butterfly
  assign swap = step_rotate[1] & step_pair[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int step = 0; step < 3; step++) begin
        step_valid[step]  <= 1'b0;
        step_pair[step]   <= 1'b0;
        step_drain[step]  <= 1'b0;
        step_rotate[step] <= 1'b0;
        step_addr[step]   <= '0;
        step_data[step]   <= '0;
      end
    end else begin
      step_valid[0]  <= in_valid;
      step_pair[0]   <= pair;
      step_drain[0]  <= drain;
      step_rotate[0] <= ROTATE & bank;
      step_addr[0]   <= own_addr;
      step_data[0]   <= in_data;
      for (int step = 1; step < 3; step++) begin
        step_valid[step]  <= step_valid[step-1];
        step_pair[step]   <= step_pair[step-1];
        step_drain[step]  <= step_drain[step-1];
        step_rotate[step] <= step_rotate[step-1];
        step_addr[step]   <= step_addr[step-1];
      end
      step_data[1] <= step_data[0];
      step_data[2] <= swap ? {step_data[1][15:0], step_data[1][31:16]} : step_data[1];
    end
  end

  // Read data is captured at the macro pins with no logic in front
  logic [31:0] stored;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
    end else begin
      stored <= read_data;
    end
  end

  // ===========================================================================
  // Butterfly and output
  // ===========================================================================

  logic [31:0] sum;
  logic [31:0] difference;

  rve_fft_butterfly #(
    .ROTATE (ROTATE)
  ) u_butterfly (
    .a          (stored),
    .c          (step_data[2]),
    .rotate     (step_rotate[2]),
    .sum        (sum),
    .difference (difference)
  );

  logic        result_write;
  logic [7:0]  result_addr;
  logic [31:0] result_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      out_data     <= '0;
      result_write <= 1'b0;
      result_addr  <= '0;
      result_data  <= '0;
    end else begin
      out_valid    <= step_pair[2] | step_drain[2];
      out_data     <= step_pair[2] ? sum : stored;
      result_write <= step_valid[2];
      result_addr  <= step_addr[2];
      result_data  <= step_pair[2] ? difference : step_data[2];
    end
  end

  // ===========================================================================
  // Write register
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write      <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
    end else begin
      write      <= result_write;
      write_addr <= result_addr;
      write_data <= result_data;
    end
  end

  // The macro has no collision handling
  address_apart: assert property (@(posedge clk) disable iff (!rst_n)
    !(read && write && read_addr == write_addr));

  drain_clear: assert property (@(posedge clk) disable iff (!rst_n) !(pair && drain));

endmodule
