// =============================================================================
// rve_ahb_regs.sv : AHB-Lite register slave and configuration commit
// =============================================================================

module rve_ahb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        keep_rst_n,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        rate_write,
  output logic        rate_write_slow,
  input  logic        rate_slow,
  input  logic        rate_busy,
  input  logic        core_on_slow,
  input  logic        smp_on_slow,

  output logic        cfg_request,
  output logic [86:0] cfg_held,
  input  logic        cfg_acknowledge,
  input  logic        cfg_reload,

  output logic        status_request,
  input  logic        status_acknowledge,
  input  logic [79:0] status_core,
  input  logic [15:0] overflow_gray,
  input  logic        sample_flush_req
);

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [9:0]  INDEX_ID          = 10'h000;
  localparam logic [9:0]  INDEX_RATE        = 10'h001;
  localparam logic [9:0]  INDEX_START_PHASE = 10'h004;
  localparam logic [9:0]  INDEX_PHASE_STEP  = 10'h005;
  localparam logic [9:0]  INDEX_CFAR_SCALE  = 10'h006;
  localparam logic [9:0]  INDEX_PAIR_LIMIT  = 10'h007;
  localparam logic [9:0]  INDEX_COMMIT      = 10'h008;
  localparam logic [9:0]  INDEX_CHIRPS      = 10'h010;
  localparam logic [9:0]  INDEX_PAIRS       = 10'h011;
  localparam logic [9:0]  INDEX_DROPPED     = 10'h012;
  localparam logic [9:0]  INDEX_ABORTED     = 10'h013;
  localparam logic [9:0]  INDEX_ZERO_FILL   = 10'h014;
  localparam logic [9:0]  INDEX_OVERFLOW    = 10'h015;

  localparam logic [31:0] BLOCK_ID          = 32'h5256_4501;
  localparam logic [31:0] RESET_START_PHASE = 32'h0000_0000;
  localparam logic [31:0] RESET_PHASE_STEP  = 32'h0040_0000;
  localparam logic [7:0]  RESET_CFAR_SCALE  = 8'h10;
  localparam logic [7:0]  RESET_GAP_MAX     = 8'hFF;
  localparam logic [3:0]  RESET_RATIO_MAX   = 4'hF;

  // ===========================================================================
  // Address phase
  // ===========================================================================

  logic        transfer;
  logic [9:0]  address_index;
  logic        misaligned;
  logic        commit_busy;
  logic        rate_refused;
  logic        commit_refused;
  logic        refused;
  logic        read_after_write;
  logic        listed_address;

  logic        data_write;
  logic [9:0]  data_index;
  logic        stall_cycle;
  logic        error_cycle;
  logic        commit_write;

  assign transfer      = hsel & hready & htrans[1];
  assign address_index = haddr[11:2];
  assign misaligned    = (hsize != 3'd2) | (haddr[1:0] != 2'd0);

  // RATE and COMMIT refusals are decided in the address phase, because the
  // ERROR response must start there. A write to COMMIT is refused while busy
  // whatever its data, since the data is not yet on the bus.
  assign commit_write   = data_write & (data_index == INDEX_COMMIT) & hwdata[0];
  assign rate_refused   = hwrite & (address_index == INDEX_RATE) & (rate_busy | rate_write);
  assign commit_refused = hwrite & (address_index == INDEX_COMMIT) & (commit_busy | commit_write);
  assign refused        = misaligned | rate_refused | commit_refused;

  always_comb begin
    case (address_index)
      INDEX_ID,
      INDEX_RATE,
      INDEX_START_PHASE,
      INDEX_PHASE_STEP,
      INDEX_CFAR_SCALE,
      INDEX_PAIR_LIMIT,
      INDEX_COMMIT,
      INDEX_CHIRPS,
      INDEX_PAIRS,
      INDEX_DROPPED,
      INDEX_ABORTED,
      INDEX_ZERO_FILL,
      INDEX_OVERFLOW: listed_address = 1'b1;
      default:        listed_address = 1'b0;
    endcase
  end

  assign read_after_write = ~hwrite & listed_address & data_write & (address_index == data_index);

  // ===========================================================================
  // Read data
  // ===========================================================================

  logic [31:0] start_phase;
  logic [31:0] phase_step;
  logic [7:0]  cfar_scale;
  logic [11:0] pair_limit;
  logic [2:0]  held_set;
  logic [2:0]  set_in_force;
  logic [79:0] status_copy;
  logic [15:0] overflow_count;
  logic        config_busy;

  logic [9:0]  read_index;
  logic [31:0] read_value;

  assign read_index = stall_cycle ? data_index : address_index;

  always_comb begin
    case (read_index)
      INDEX_ID:          read_value = BLOCK_ID;
      INDEX_RATE:        read_value = {14'd0, smp_on_slow, core_on_slow, 7'd0, rate_busy, 7'd0, rate_slow};
      INDEX_START_PHASE: read_value = start_phase;
      INDEX_PHASE_STEP:  read_value = phase_step;
      INDEX_CFAR_SCALE:  read_value = {24'd0, cfar_scale};
      INDEX_PAIR_LIMIT:  read_value = {20'd0, pair_limit};
      INDEX_COMMIT:      read_value = {21'd0, set_in_force, 1'b0, held_set, 3'd0, config_busy};
      INDEX_CHIRPS:      read_value = {16'd0, status_copy[15:0]};
      INDEX_PAIRS:       read_value = {16'd0, status_copy[31:16]};
      INDEX_DROPPED:     read_value = {16'd0, status_copy[47:32]};
      INDEX_ABORTED:     read_value = {16'd0, status_copy[63:48]};
      INDEX_ZERO_FILL:   read_value = {16'd0, status_copy[79:64]};
      INDEX_OVERFLOW:    read_value = {16'd0, overflow_count};
      default:           read_value = 32'd0;
    endcase
  end

  // ===========================================================================
  // Data phase and response
  // ===========================================================================

  logic taken;
  logic accept;
  logic read_now;

  // No address phase is taken in a wait or first ERROR cycle
  assign taken    = transfer & ~stall_cycle & ~error_cycle;
  assign accept   = taken & ~refused & ~read_after_write;
  assign read_now = stall_cycle | (accept & ~hwrite);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hreadyout   <= 1'b1;
      hresp       <= 1'b0;
      hrdata      <= 32'd0;
      stall_cycle <= 1'b0;
      error_cycle <= 1'b0;
      data_write  <= 1'b0;
      data_index  <= 10'd0;
      rate_write  <= 1'b0;
    end else begin
      stall_cycle <= taken & ~refused & read_after_write;
      error_cycle <= taken & refused;
      hreadyout   <= ~(taken & (refused | read_after_write));
      hresp       <= error_cycle | (taken & refused);
      hrdata      <= read_now ? read_value : 32'd0;
      data_write  <= accept & hwrite;
      rate_write  <= accept & hwrite & (address_index == INDEX_RATE);
      if (accept & hwrite) begin
        data_index <= address_index;
      end
    end
  end

  // The rate bit is taken from hwdata in the data phase, so a RATE read with
  // its wait state right after the write already returns the new rate.
  assign rate_write_slow = hwdata[0];

  // ===========================================================================
  // Staging registers
  // ===========================================================================

  logic write_start_phase;
  logic write_phase_step;
  logic write_cfar_scale;
  logic write_pair_limit;
  logic start_phase_clock;
  logic phase_step_clock;
  logic pair_limit_clock;

  assign write_start_phase = data_write & (data_index == INDEX_START_PHASE);
  assign write_phase_step  = data_write & (data_index == INDEX_PHASE_STEP);
  assign write_cfar_scale  = data_write & (data_index == INDEX_CFAR_SCALE);
  assign write_pair_limit  = data_write & (data_index == INDEX_PAIR_LIMIT);

  rve_clock_gate u_start_phase_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (write_start_phase),
    .test_enable (1'b0),
    .gclk        (start_phase_clock)
  );

  rve_clock_gate u_phase_step_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (write_phase_step),
    .test_enable (1'b0),
    .gclk        (phase_step_clock)
  );

  rve_clock_gate u_pair_limit_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (write_pair_limit),
    .test_enable (1'b0),
    .gclk        (pair_limit_clock)
  );

  always_ff @(posedge start_phase_clock or negedge rst_n) begin
    if (!rst_n) begin
      start_phase <= RESET_START_PHASE;
    end else begin
      start_phase <= hwdata;
    end
  end

  always_ff @(posedge phase_step_clock or negedge rst_n) begin
    if (!rst_n) begin
      phase_step <= RESET_PHASE_STEP;
    end else begin
      phase_step <= hwdata;
    end
  end

  always_ff @(posedge pair_limit_clock or negedge rst_n) begin
    if (!rst_n) begin
      pair_limit <= {RESET_RATIO_MAX, RESET_GAP_MAX};
    end else begin
      pair_limit <= hwdata[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfar_scale <= RESET_CFAR_SCALE;
    end else if (write_cfar_scale) begin
      cfar_scale <= hwdata[7:0];
    end
  end

  // ===========================================================================
  // Held set and commit handshake
  // ===========================================================================

  // Everything from here on is cleared only by keep_rst_n. A fabric reset
  // alone leaves the held set, the handshakes and the status copies running,
  // so it never changes data that the core may be sampling.

  logic acknowledge_sync;
  logic reload_sync;
  logic commit_pending;
  logic reload_start;
  logic held_clock;

  rve_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (keep_rst_n),
    .d     (cfg_acknowledge),
    .q     (acknowledge_sync)
  );

  rve_sync u_reload_sync (
    .clk   (clk),
    .rst_n (keep_rst_n),
    .d     (cfg_reload),
    .q     (reload_sync)
  );

  assign commit_busy = cfg_request | acknowledge_sync;
  assign config_busy = commit_busy;

  // A reload must not raise the request while a COMMIT write is in its
  // address or data phase, because that write then changes the held set.
  assign commit_pending = (transfer & hwrite & (address_index == INDEX_COMMIT)) | (data_write & (data_index == INDEX_COMMIT));
  assign reload_start   = reload_sync & ~commit_busy & ~commit_pending;

  rve_clock_gate u_held_gate (
    .clk         (clk),
    .rst_n       (keep_rst_n),
    .enable      (commit_write),
    .test_enable (1'b0),
    .gclk        (held_clock)
  );

  always_ff @(posedge held_clock or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      cfg_held <= {3'd0, RESET_RATIO_MAX, RESET_GAP_MAX, RESET_CFAR_SCALE, RESET_PHASE_STEP, RESET_START_PHASE};
    end else begin
      cfg_held <= {held_set + 3'd1, pair_limit, cfar_scale, phase_step, start_phase};
    end
  end

  assign held_set = cfg_held[86:84];

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      cfg_request  <= 1'b0;
      set_in_force <= 3'd0;
    end else begin
      if (commit_write | reload_start) begin
        cfg_request <= 1'b1;
      end else if (acknowledge_sync) begin
        cfg_request <= 1'b0;
      end
      // The set in force is the held set at the acknowledge, because the core
      // loads exactly that set.
      if (cfg_request & acknowledge_sync) begin
        set_in_force <= held_set;
      end
    end
  end

  // ===========================================================================
  // Status copies
  // ===========================================================================

  logic status_acknowledge_sync;
  logic status_capture;
  logic status_clock;

  rve_sync u_status_sync (
    .clk   (clk),
    .rst_n (keep_rst_n),
    .d     (status_acknowledge),
    .q     (status_acknowledge_sync)
  );

  assign status_capture = status_request & status_acknowledge_sync;

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      status_request <= 1'b0;
    end else begin
      status_request <= ~status_acknowledge_sync;
    end
  end

  rve_clock_gate u_status_gate (
    .clk         (clk),
    .rst_n       (keep_rst_n),
    .enable      (status_capture),
    .test_enable (1'b0),
    .gclk        (status_clock)
  );

  always_ff @(posedge status_clock or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      status_copy <= '0;
    end else begin
      status_copy <= status_core;
    end
  end

  // ===========================================================================
  // Sample FIFO overflow count
  // ===========================================================================

  // A sample reset clears overflow_gray in one step as it raises the sample
  // side's flush request. The count has one stage more than the request and
  // holds while the request is seen, so it never takes a mix of old and
  // cleared bits, and it reads zero once the flush has ended.
  logic [15:0] overflow_synced;
  logic [15:0] overflow_seen;
  logic [15:0] overflow_binary;
  logic        sample_flush_seen;

  rve_sync #(
    .WIDTH (16)
  ) u_overflow_sync (
    .clk   (clk),
    .rst_n (keep_rst_n),
    .d     (overflow_gray),
    .q     (overflow_synced)
  );

  rve_sync u_sample_flush_sync (
    .clk   (clk),
    .rst_n (keep_rst_n),
    .d     (sample_flush_req),
    .q     (sample_flush_seen)
  );

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      overflow_seen <= '0;
    end else begin
      overflow_seen <= overflow_synced;
    end
  end

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_gray
    assign overflow_binary[bit_index] = ^overflow_seen[15:bit_index];
  end

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      overflow_count <= 16'd0;
    end else if (!sample_flush_seen) begin
      overflow_count <= overflow_binary;
    end
  end

endmodule
