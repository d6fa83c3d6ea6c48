// =============================================================================
// margilan_rve.sv : range-velocity extractor, top level
// =============================================================================

module margilan_rve #(
  parameter int PEAKS = 8
) (
  // North: clocks, resets and scan
  input  logic        clk_core,
  input  logic        clk_fab,
  input  logic        rst_core_n,
  input  logic        rst_smp_n,
  input  logic        rst_fab_n,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out,

  // South, beside the keep-out: sample clocks
  input  logic        clk_smp_f,
  input  logic        clk_smp_s,

  // West: ADC
  output logic        adc_clk,
  input  logic [11:0] adc_beat_i,
  input  logic [11:0] adc_beat_q,
  input  logic [9:0]  adc_ref_i,
  input  logic [9:0]  adc_ref_q,
  input  logic        adc_chirp_start,
  input  logic        adc_chirp_down,

  // East: AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // East: point stream
  output logic [63:0] pt_data,
  output logic        pt_valid,
  input  logic        pt_ready
);

  localparam int TAG_W = 11;
  localparam int LIST_W = PEAKS * 40;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic core_clk;
  logic smp_clk;
  logic fab_clk;
  logic core_rst_n;
  logic smp_rst_n;
  logic fab_rst_n;
  logic keep_rst_n;
  logic core_keep_rst_n;
  logic rate_write;
  logic rate_write_slow;
  logic rate_slow;
  logic rate_busy;
  logic core_on_slow;
  logic smp_on_slow;

  rve_clocks u_clocks (
    .clk_core        (clk_core),
    .clk_smp_f       (clk_smp_f),
    .clk_smp_s       (clk_smp_s),
    .clk_fab         (clk_fab),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .rst_core_n      (rst_core_n),
    .rst_smp_n       (rst_smp_n),
    .rst_fab_n       (rst_fab_n),
    .rate_write      (rate_write),
    .rate_write_slow (rate_write_slow),
    .rate_slow       (rate_slow),
    .rate_busy       (rate_busy),
    .core_on_slow    (core_on_slow),
    .smp_on_slow     (smp_on_slow),
    .core_clk        (core_clk),
    .smp_clk         (smp_clk),
    .fab_clk         (fab_clk),
    .adc_clk         (adc_clk),
    .core_rst_n      (core_rst_n),
    .smp_rst_n       (smp_rst_n),
    .fab_rst_n       (fab_rst_n),
    .keep_rst_n      (keep_rst_n),
    .core_keep_rst_n (core_keep_rst_n)
  );

  // ===========================================================================
  // Sample FIFO
  // ===========================================================================

  logic        fifo_write;
  logic [7:0]  fifo_write_addr;
  logic [47:0] fifo_write_data;
  logic [8:0]  fifo_write_gray;
  logic [8:0]  fifo_read_gray;
  logic        fifo_smp_flush_req;
  logic        fifo_smp_flush_ack;
  logic        fifo_core_flush_req;
  logic        fifo_core_flush_ack;
  logic [15:0] overflow_gray;
  logic        fifo_valid;
  logic        fifo_ready;
  logic        fifo_discard;
  logic [45:0] fifo_sample;

  rve_ingress u_ingress (
    .clk             (smp_clk),
    .rst_n           (smp_rst_n),
    .adc_beat_i      (adc_beat_i),
    .adc_beat_q      (adc_beat_q),
    .adc_ref_i       (adc_ref_i),
    .adc_ref_q       (adc_ref_q),
    .adc_chirp_start (adc_chirp_start),
    .adc_chirp_down  (adc_chirp_down),
    .write           (fifo_write),
    .write_addr      (fifo_write_addr),
    .write_data      (fifo_write_data),
    .write_gray      (fifo_write_gray),
    .read_gray       (fifo_read_gray),
    .flush_req       (fifo_smp_flush_req),
    .flush_ack       (fifo_smp_flush_ack),
    .peer_flush_req  (fifo_core_flush_req),
    .peer_flush_ack  (fifo_core_flush_ack),
    .overflow_gray  (overflow_gray)
  );

  rve_sample_fifo u_sample_fifo (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_mode       (scan_mode),
    .write_clk       (smp_clk),
    .write           (fifo_write),
    .write_addr      (fifo_write_addr),
    .write_data      (fifo_write_data),
    .write_gray      (fifo_write_gray),
    .read_gray       (fifo_read_gray),
    .flush_req       (fifo_core_flush_req),
    .flush_ack       (fifo_core_flush_ack),
    .peer_flush_req  (fifo_smp_flush_req),
    .peer_flush_ack  (fifo_smp_flush_ack),
    .out_valid       (fifo_valid),
    .out_ready       (fifo_ready),
    .out_discard     (fifo_discard),
    .out_sample      (fifo_sample)
  );

  // ===========================================================================
  // Configuration and status, core side
  // ===========================================================================

  logic          cfg_request;
  logic [86:0]   cfg_held;
  logic          cfg_acknowledge;
  logic          cfg_reload;
  logic          cfg_ready;
  logic          cfg_slot;
  logic [31:0]   cfg_start_phase [2];
  logic [31:0]   cfg_phase_step [2];
  logic [7:0]    cfg_cfar_scale [2];
  logic [7:0]    cfg_gap_max [2];
  logic [3:0]    cfg_ratio_max [2];
  logic [2:0]    cfg_set_number [2];
  logic          chirp_acquire;
  logic          chirp_acquire_slot;
  logic [2:0]    list_free;
  logic [2:0]    list_free_slot;
  logic          event_zero_fill;
  logic          event_chirp;
  logic          event_pair;
  logic          event_dropped;
  logic          event_unpaired;
  logic          event_aborted;
  logic          event_stream_aborted;
  logic          status_request;
  logic          status_acknowledge;
  logic [79:0]   status_core;

  rve_config u_config (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .keep_rst_n           (core_keep_rst_n),
    .request              (cfg_request),
    .held                 (cfg_held),
    .acknowledge          (cfg_acknowledge),
    .reload               (cfg_reload),
    .ready                (cfg_ready),
    .current_slot         (cfg_slot),
    .start_phase          (cfg_start_phase),
    .phase_step           (cfg_phase_step),
    .cfar_scale           (cfg_cfar_scale),
    .gap_max              (cfg_gap_max),
    .ratio_max            (cfg_ratio_max),
    .set_number           (cfg_set_number),
    .chirp_acquire        (chirp_acquire),
    .chirp_acquire_slot   (chirp_acquire_slot),
    .list_free            (list_free),
    .list_free_slot       (list_free_slot),
    .event_zero_fill      (event_zero_fill),
    .event_chirp          (event_chirp),
    .event_pair           (event_pair),
    .event_dropped        (event_dropped),
    .event_unpaired       (event_unpaired),
    .event_aborted        (event_aborted),
    .event_stream_aborted (event_stream_aborted),
    .status_request       (status_request),
    .status_acknowledge   (status_acknowledge),
    .status               (status_core)
  );

  // ===========================================================================
  // Phase, resampler, window, FFT, power
  // ===========================================================================

  logic              ph_valid;
  logic              ph_ready;
  logic              ph_first;
  logic              ph_end;
  logic              ph_cut;
  logic [TAG_W-1:0]  ph_tag;
  logic [23:0]       ph_phase;
  logic [12:0]       ph_beat_i;
  logic [12:0]       ph_beat_q;

  rve_phase u_phase (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .in_valid      (fifo_valid),
    .in_ready      (fifo_ready),
    .in_discard    (fifo_discard),
    .in_sample     (fifo_sample),
    .cfg_ready     (cfg_ready),
    .cfg_slot      (cfg_slot),
    .acquire       (chirp_acquire),
    .acquire_slot  (chirp_acquire_slot),
    .out_valid     (ph_valid),
    .out_ready     (ph_ready),
    .out_first     (ph_first),
    .out_end       (ph_end),
    .out_cut       (ph_cut),
    .out_tag       (ph_tag),
    .out_phase     (ph_phase),
    .out_beat_i    (ph_beat_i),
    .out_beat_q    (ph_beat_q)
  );

  logic              rs_valid;
  logic              rs_last;
  logic [TAG_W-1:0]  rs_tag;
  logic [7:0]        rs_index;
  logic [15:0]       rs_i;
  logic [15:0]       rs_q;

  rve_resampler u_resampler (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .start_phase   (cfg_start_phase),
    .phase_step    (cfg_phase_step),
    .in_valid      (ph_valid),
    .in_ready      (ph_ready),
    .in_first      (ph_first),
    .in_end        (ph_end),
    .in_cut        (ph_cut),
    .in_tag        (ph_tag),
    .in_phase      (ph_phase),
    .in_beat_i     (ph_beat_i),
    .in_beat_q     (ph_beat_q),
    .out_valid     (rs_valid),
    .out_last      (rs_last),
    .out_tag       (rs_tag),
    .out_index     (rs_index),
    .out_i         (rs_i),
    .out_q         (rs_q),
    .zero_fill     (event_zero_fill)
  );

  logic              win_valid;
  logic              win_last;
  logic [TAG_W-1:0]  win_tag;
  logic [15:0]       win_i;
  logic [15:0]       win_q;

  rve_window u_window (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .in_valid      (rs_valid),
    .in_last       (rs_last),
    .in_tag        (rs_tag),
    .in_index      (rs_index),
    .in_i          (rs_i),
    .in_q          (rs_q),
    .out_valid     (win_valid),
    .out_last      (win_last),
    .out_tag       (win_tag),
    .out_i         (win_i),
    .out_q         (win_q)
  );

  logic              fft_valid;
  logic              fft_last;
  logic [TAG_W-1:0]  fft_tag;
  logic [15:0]       fft_i;
  logic [15:0]       fft_q;

  rve_fft u_fft (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .in_valid      (win_valid),
    .in_last       (win_last),
    .in_tag        (win_tag),
    .in_i          (win_i),
    .in_q          (win_q),
    .out_valid     (fft_valid),
    .out_last      (fft_last),
    .out_tag       (fft_tag),
    .out_i         (fft_i),
    .out_q         (fft_q)
  );

  logic              spec_ready;
  logic [TAG_W-1:0]  spec_tag;
  logic              spec_read;
  logic [7:0]        spec_read_addr;
  logic [31:0]       spec_read_data;
  logic              spec_release;

  rve_power u_power (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .in_valid       (fft_valid),
    .in_last        (fft_last),
    .in_tag         (fft_tag),
    .in_i           (fft_i),
    .in_q           (fft_q),
    .spec_ready     (spec_ready),
    .spec_tag       (spec_tag),
    .spec_read      (spec_read),
    .spec_read_addr (spec_read_addr),
    .spec_read_data (spec_read_data),
    .spec_release   (spec_release)
  );

  // ===========================================================================
  // CFAR and pairing
  // ===========================================================================

  logic              list_ready;
  logic [1:0]        list_index;
  logic              list_take;
  logic [2:0]        list_release;
  logic [LIST_W-1:0] list_peaks [3];
  logic [4:0]        list_count [3];
  logic [TAG_W-1:0]  list_tag [3];

  rve_cfar #(
    .PEAKS (PEAKS)
  ) u_cfar (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .cfar_scale     (cfg_cfar_scale),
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
    .chirp_done     (event_chirp),
    .pair_dropped   (event_dropped)
  );

  logic        rec_valid;
  logic        rec_ready;
  logic [63:0] rec_data;

  rve_pairing #(
    .PEAKS (PEAKS)
  ) u_pairing (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .gap_max        (cfg_gap_max),
    .ratio_max      (cfg_ratio_max),
    .set_number     (cfg_set_number),
    .list_ready     (list_ready),
    .list_index     (list_index),
    .list_take      (list_take),
    .list_release   (list_release),
    .list_peaks     (list_peaks),
    .list_count     (list_count),
    .list_tag       (list_tag),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .pair_done      (event_pair),
    .pair_unpaired  (event_unpaired),
    .pair_aborted   (event_aborted)
  );

  // ===========================================================================
  // Point FIFO and stream
  // ===========================================================================

  rve_point_fifo u_point_fifo (
    .write_clk      (core_clk),
    .write_rst_n    (core_rst_n),
    .write_valid    (rec_valid),
    .write_ready    (rec_ready),
    .write_data     (rec_data),
    .write_aborted  (event_stream_aborted),
    .read_clk       (fab_clk),
    .read_rst_n     (fab_rst_n),
    .pt_data        (pt_data),
    .pt_valid       (pt_valid),
    .pt_ready       (pt_ready)
  );

  // ===========================================================================
  // AHB-Lite registers
  // ===========================================================================

  rve_ahb_regs u_ahb_regs (
    .clk                (fab_clk),
    .rst_n              (fab_rst_n),
    .keep_rst_n         (keep_rst_n),
    .hsel               (ahb_hsel),
    .haddr              (ahb_haddr),
    .htrans             (ahb_htrans),
    .hwrite             (ahb_hwrite),
    .hsize              (ahb_hsize),
    .hburst             (ahb_hburst),
    .hprot              (ahb_hprot),
    .hwdata             (ahb_hwdata),
    .hready             (ahb_hready),
    .hreadyout          (ahb_hreadyout),
    .hresp              (ahb_hresp),
    .hrdata             (ahb_hrdata),
    .rate_write         (rate_write),
    .rate_write_slow    (rate_write_slow),
    .rate_slow          (rate_slow),
    .rate_busy          (rate_busy),
    .core_on_slow       (core_on_slow),
    .smp_on_slow        (smp_on_slow),
    .cfg_request        (cfg_request),
    .cfg_held           (cfg_held),
    .cfg_acknowledge    (cfg_acknowledge),
    .cfg_reload         (cfg_reload),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status_core        (status_core),
    .overflow_gray      (overflow_gray),
    .sample_flush_req   (fifo_smp_flush_req)
  );

  // ===========================================================================
  // Scan
  // ===========================================================================

  // Chains are stitched after synthesis, so the outputs are tied low here.
  assign scan_out = '0;

endmodule
