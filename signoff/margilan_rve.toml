# =============================================================================
# margilan_rve.toml : sign-off configuration of the margilan_rve block
# =============================================================================

include = ["signoff/margilan_rve.limits.toml", "signoff/margilan_rve.power.toml"]
design  = "design.json"

# A flat 3.8 mm2 block: DRC and extraction run several times the default time-outs.
patience = 4

# The build folder can be named on the command line (-D build=FOLDER).
[vars]
build = "build/margilan_rve"

[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# -----------------------------------------------------------------------------
# Modes, one routed database and one tree
# -----------------------------------------------------------------------------

[[mode]]
name = "fast"
sdc  = ["constraints/margilan_rve_fast.sdc"]

[[mode]]
name = "slow"
sdc  = ["constraints/margilan_rve_slow.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/margilan_rve_shift.sdc"]

# A capture pulse clocks all three trees at once, so paths between them are
# timed in this mode as well.
[[mode]]
name = "capture"
sdc  = ["constraints/margilan_rve_capture.sdc"]

# The tester drives and samples every data port in capture with the budget
# that the specification gives for shift.
[[timing.port]]
name      = ["*"]
modes     = ["capture"]
input_ns  = [0.0, 12.0]
output_ns = [0.0, 12.0]

# -----------------------------------------------------------------------------
# Kit macros
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched after global placement, and the RTL ties scan_out low"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_smp_n", "rst_fab_n"]
modes  = ["fast", "slow"]
reason = "asynchronous reset ports, released through a two-flop synchronizer on each clock"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_smp_n", "rst_fab_n"]
modes  = ["shift", "capture"]
reason = "in scan mode the release synchronizers are bypassed and the tester drives every reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.write_gray*", "u_sample_fifo.read_gray*"]
reason = "sample FIFO pointers in Gray code"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.u_flush.request*", "u_ingress.u_flush.acknowledge*",
          "u_sample_fifo.u_flush.request*", "u_sample_fifo.u_flush.acknowledge*"]
reason = "sample FIFO flush handshake, and the sample side's request that holds the fabric's OVERFLOW copy"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.overflow_gray*"]
reason = "sample overflow count in Gray code, read by the fabric"

[[crossing]]
scheme = "synchroniser"
from   = ["u_point_fifo.write_gray*", "u_point_fifo.read_gray*"]
reason = "point FIFO pointers in Gray code"

[[crossing]]
scheme = "synchroniser"
from   = ["u_point_fifo.u_write_flush.request*", "u_point_fifo.u_write_flush.acknowledge*",
          "u_point_fifo.u_read_flush.request*", "u_point_fifo.u_read_flush.acknowledge*"]
reason = "point FIFO flush handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_point_fifo.g_entry*.record*"]
reason = "point FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.cfg_request*", "u_config.acknowledge*", "u_config.reload*"]
reason = "configuration request, acknowledge and reload handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.cfg_held*"]
reason = "held configuration copy, loaded by the core only after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.status_request*", "u_config.status_acknowledge*"]
reason = "status snapshot handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_config.status[*"]
reason = "status counters, copied by the fabric only after the snapshot acknowledge"

# Each mux input's enable synchronizer takes the rate request gated by the
# other input's enable, which is the mux's own select logic.
[[crossing]]
scheme   = "synchroniser"
from     = ["u_clocks.rate_slow*"]
gated_by = ["u_clocks.u_core_mux.u_enable_*", "u_clocks.u_smp_mux.u_enable_*"]
reason   = "rate request into the enable synchronizers of both clock muxes"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_clocks.u_core_mux.u_enable_*", "u_clocks.u_smp_mux.u_enable_*"]
gated_by = ["u_clocks.rate_slow*"]
reason = "each mux input's enable into the other input's synchronizer, and into the fabric's read-back"

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------

[[coverage.exclude]]
module = "rve_twiddle_rom"
text   = ["default: value = 32'h00000000"]
reason = "the exponent is always n, 2n or 3n with n below a quarter of the size, and every such value has its own entry"

[[coverage.exclude]]
module = "rve_pairing"
text   = ["end else if (held && taken_down) begin"]
reason = "a held up list is followed by its own down list or by another up list, because a down chirp joins only the up chirp before it and take-back never touches a held list"

[[coverage.exclude]]
module = "rve_pairing"
text   = ["default: begin"]
reason = "the state register never holds the two unused codes"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the AHB-Lite slave takes single transfers and treats NONSEQ and SEQ alike, so burst type, protection and the low transfer-type bit carry nothing it uses"
