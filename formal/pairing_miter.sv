// =============================================================================
// pairing_miter.sv : original and mutated pairing on one CFAR
// =============================================================================

module pairing_miter #(
  parameter int PEAKS     = 8,
  parameter bit NUMBERING = 1,
  parameter bit REPEATED  = 0
) (
  input logic        clk,
  input logic        rst_n,
  input logic [7:0]  cfar_scale [2],
  input logic        spec_ready,
  input logic [10:0] spec_tag,
  input logic [31:0] spec_read_data,
  input logic [7:0]  gap_max [2],
  input logic [3:0]  ratio_max [2],
  input logic [2:0]  set_number [2],
  input logic        rec_ready
);

  localparam int LIST_W = PEAKS * 40;

  // ===========================================================================
  // CFAR
  // ===========================================================================

  logic              spec_read;
  logic [7:0]        spec_read_addr;
  logic              spec_release;
  logic              list_ready;
  logic [1:0]        list_index;
  logic              list_take;
  logic [2:0]        list_release;
  logic [LIST_W-1:0] list_peaks [3];
  logic [4:0]        list_count [3];
  logic [10:0]       list_tag [3];
  logic [2:0]        list_free;
  logic [2:0]        list_free_slot;
  logic              chirp_done;
  logic              pair_dropped;

  // The original pairing drives the list handshake. The mutant's own take
  // and release are compared with it, so while they agree the CFAR of a
  // mutated block would see exactly the same inputs.
  rve_cfar #(
    .PEAKS (PEAKS)
  ) u_cfar (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfar_scale     (cfar_scale),
    .spec_ready     (spec_ready),
    .spec_tag       (spec_tag),
    .spec_read      (spec_read),
    .spec_read_addr (spec_read_addr),
    .spec_read_data (spec_read_data),
    .spec_release   (spec_release),
    .list_ready     (list_ready),
    .list_index     (list_index),
    .list_take      (list_take),
    .list_release   (list_release),
    .list_peaks     (list_peaks),
    .list_count     (list_count),
    .list_tag       (list_tag),
    .list_free      (list_free),
    .list_free_slot (list_free_slot),
    .chirp_done     (chirp_done),
    .pair_dropped   (pair_dropped)
  );

  // ===========================================================================
  // Original and mutated pairing
  // ===========================================================================

  logic        rec_valid;
  logic [63:0] rec_data;
  logic        pair_done;
  logic        pair_unpaired;
  logic        pair_aborted;

  rve_pairing #(
    .PEAKS (PEAKS)
  ) u_pairing (
    .clk           (clk),
    .rst_n         (rst_n),
    .gap_max       (gap_max),
    .ratio_max     (ratio_max),
    .set_number    (set_number),
    .list_ready    (list_ready),
    .list_index    (list_index),
    .list_take     (list_take),
    .list_release  (list_release),
    .list_peaks    (list_peaks),
    .list_count    (list_count),
    .list_tag      (list_tag),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .pair_done     (pair_done),
    .pair_unpaired (pair_unpaired),
    .pair_aborted  (pair_aborted)
  );

  logic        mutant_list_take;
  logic [2:0]  mutant_list_release;
  logic        mutant_rec_valid;
  logic [63:0] mutant_rec_data;
  logic        mutant_pair_done;
  logic        mutant_pair_unpaired;
  logic        mutant_pair_aborted;

  rve_pairing_mutant #(
    .PEAKS (PEAKS)
  ) u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .gap_max       (gap_max),
    .ratio_max     (ratio_max),
    .set_number    (set_number),
    .list_ready    (list_ready),
    .list_index    (list_index),
    .list_take     (mutant_list_take),
    .list_release  (mutant_list_release),
    .list_peaks    (list_peaks),
    .list_count    (list_count),
    .list_tag      (list_tag),
    .rec_valid     (mutant_rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (mutant_rec_data),
    .pair_done     (mutant_pair_done),
    .pair_unpaired (mutant_pair_unpaired),
    .pair_aborted  (mutant_pair_aborted)
  );

  // ===========================================================================
  // Numbering of successive starts
  // ===========================================================================

  logic       previous_up;
  logic [7:0] previous_sequence;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_up       <= 1'b0;
      previous_sequence <= 8'd0;
    end else if (u_cfar.start) begin
      previous_up       <= ~spec_tag[0];
      previous_sequence <= spec_tag[10:3];
    end
  end

  // ===========================================================================
  // Properties
  // ===========================================================================

  // An up list in EXAMINE with the held list's number is the only case in
  // which the mutant leaves the original's branch.
  logic repeated;

  assign repeated = (u_pairing.state == 3'd1) & u_pairing.held & u_pairing.same_pair
                  & ~u_pairing.taken_down;

  // reset until the first rising clock edge
  logic started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  // With REPEATED set only the original pairing is checked, for that case.
  always @* begin
    if (!started) assume (!rst_n);
    if (NUMBERING && u_cfar.start && previous_up && !spec_tag[0])
      assume (spec_tag[10:3] != previous_sequence);
    if (started && REPEATED) assert (!repeated);
    if (started && !REPEATED) assert ({list_take, list_release, rec_valid, rec_data, pair_done,
                                       pair_unpaired, pair_aborted} ==
                                      {mutant_list_take, mutant_list_release, mutant_rec_valid,
                                       mutant_rec_data, mutant_pair_done, mutant_pair_unpaired,
                                       mutant_pair_aborted});
  end

endmodule
