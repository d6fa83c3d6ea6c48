// =============================================================================
// rve_fft_register_stage.sv : FFT butterfly stage with a flop delay line
// =============================================================================

module rve_fft_register_stage #(
  parameter int DELAY  = 16,
  parameter bit ROTATE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [31:0] in_data,

  output logic        out_valid,
  output logic [31:0] out_data
);

  localparam int LOG     = $clog2(DELAY);
  localparam int SLOT_W  = (LOG > 0) ? LOG : 1;
  localparam int COUNT_W = ROTATE ? LOG + 2 : LOG + 1;

  // ===========================================================================
  // Position in the block
  // ===========================================================================

  logic [COUNT_W-1:0] count;
  logic [SLOT_W-1:0]  slot;
  logic               arrival_second;
  logic               arrival_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (in_valid) begin
      count <= count + COUNT_W'(1);
    end
  end

  if (LOG > 0) begin : g_slot
    assign slot = count[SLOT_W-1:0];
  end else begin : g_single
    assign slot = '0;
  end

  assign arrival_second = count[LOG];
  assign arrival_end    = arrival_second & (slot == SLOT_W'(DELAY - 1));

  // ===========================================================================
  // Input word
  // ===========================================================================

  // A rotating stage registers its input so that the halves of a word that
  // takes the -j can swap before the butterfly, see rve_fft_butterfly.
  logic        word_valid;
  logic        word_second;
  logic        word_end;
  logic        word_rotate;
  logic [31:0] word_data;

  if (ROTATE) begin : g_staged
    logic arrival_rotate;

    assign arrival_rotate = count[LOG+1] & arrival_second;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_valid  <= 1'b0;
        word_second <= 1'b0;
        word_end    <= 1'b0;
        word_rotate <= 1'b0;
        word_data   <= '0;
      end else begin
        word_valid  <= in_valid;
        word_second <= arrival_second;
        word_end    <= arrival_end;
        word_rotate <= arrival_rotate;
        word_data   <= arrival_rotate ? {in_data[15:0], in_data[31:16]} : in_data;
      end
    end
  end else begin : g_direct
    assign word_valid  = in_valid;
    assign word_second = arrival_second;
    assign word_end    = arrival_end;
    assign word_rotate = 1'b0;
    assign word_data   = in_data;
  end

  logic pair;
  logic block_end;

  assign pair      = word_valid & word_second;
  assign block_end = pair & word_end;

  // ===========================================================================
  // Drain of the differences
  // ===========================================================================

  // The differences of a block leave one per cycle right after its last
  // input, so they are gone before the next block's second half can start.
  logic              drain;
  logic [SLOT_W-1:0] drain_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain      <= 1'b0;
      drain_slot <= '0;
    end else if (block_end) begin
      drain      <= 1'b1;
      drain_slot <= '0;
    end else if (drain) begin
      drain      <= (drain_slot != SLOT_W'(DELAY - 1));
      drain_slot <= drain_slot + SLOT_W'(1);
    end
  end

  // ===========================================================================
  // Delay line
  // ===========================================================================

  // The line is a first-in first-out queue with its head in entry 0: every
  // input is pushed (a store or a difference) and every butterfly or drain
  // step pops. Stores of the next block never pass the drain, so it never
  // holds more than DELAY words, and the butterfly reads a fixed register.
  logic [31:0]      storage [DELAY];
  logic [DELAY-1:0] occupied;
  logic [DELAY+1:0] padded;
  logic             push;
  logic             pop;
  logic [31:0]      stored;
  logic [31:0]      sum;
  logic [31:0]      difference;
  logic [31:0]      write_data;

  assign push   = word_valid;
  assign pop    = pair | drain;
  assign stored = storage[0];

  // Entry k is occupied while the queue holds more than k words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
    end else if (push & ~pop) begin
      occupied <= DELAY'({occupied, 1'b1});
    end else if (pop & ~push) begin
      occupied <= DELAY'({1'b0, occupied} >> 1);
    end
  end

  assign padded = {1'b0, occupied, 1'b1};

  rve_fft_butterfly #(
    .ROTATE (ROTATE)
  ) u_butterfly (
    .a          (stored),
    .c          (word_data),
    .rotate     (word_rotate),
    .sum        (sum),
    .difference (difference)
  );

  assign write_data = word_second ? difference : word_data;

  for (genvar entry = 0; entry < DELAY; entry++) begin : g_entry
    logic        previous_full;
    logic        this_full;
    logic        next_full;
    logic        shift;
    logic        load;
    logic [31:0] next;
    logic [31:0] value;
    logic        entry_clk;

    assign previous_full = padded[entry];
    assign this_full     = padded[entry+1];
    assign next_full     = padded[entry+2];
    assign shift         = pop & next_full;
    assign load          = push & (pop ? (this_full & ~next_full) : (previous_full & ~this_full));

    if (entry < DELAY - 1) begin : g_inner
      assign next = shift ? storage[entry+1] : write_data;
    end else begin : g_tail
      assign next = write_data;
    end

    rve_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (shift | load),
      .test_enable (1'b0),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= next;
      end
    end

    assign storage[entry] = value;
  end

  // ===========================================================================
  // Output
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= pair | drain;
      out_data  <= pair ? sum : stored;
    end
  end

  drain_clear: assert property (@(posedge clk) disable iff (!rst_n) !(pair && drain));

  line_bounds: assert property (@(posedge clk) disable iff (!rst_n)
    !(pop && !occupied[0]) && !(push && !pop && occupied[DELAY-1]));

endmodule
