# Margilan-RVE sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 70000                      # ceiling: twice the planned 35,000 placed instances

[limits]
ir_drop_pct = 2                    # static drop per rail

[routing]
top_layer = "Metal5"               # TopMetal1 carries the grid, TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

# Clocks: setup uncertainty 3% of each period, hold 50 ps

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.2143]

[[timing.clock]]
name = ["clk_core"]
modes = ["fast", "slow"]
period_ns = 7.143
uncertainty_ns = [0.05, 0.2143]

[[timing.clock]]
name = ["clk_core_div2*"]             # the combinational clock on the core mux and its divider source
modes = ["fast", "slow"]
period_ns = 14.286
uncertainty_ns = [0.05, 0.4286]

[[timing.clock]]
name = ["clk_smp_f"]
modes = ["fast", "slow"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["clk_smp_s"]
modes = ["fast", "slow"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = ["clk_fab"]
modes = ["fast", "slow"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Ports: drivers and loads at the block boundary

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20

# West: ADC bus on the forwarded sample clock, at the pin

[[timing.port]]
name = ["adc_*"]
modes = ["fast", "slow"]
input_ns = [1.0, 4.5]
against = "pin"

# East: AHB-Lite slave on clk_fab

[[timing.port]]
name = ["ahb_*"]
modes = ["fast", "slow"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

# East: point stream on clk_fab

[[timing.port]]
name = ["pt_data*", "pt_valid"]
modes = ["fast", "slow"]
output_ns = [0.0, 6.2]

[[timing.port]]
name = ["pt_ready"]
modes = ["fast", "slow"]
input_ns = [0.0, 5.0]

# Scan shift on scan_clk

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# Throughput and latency from the testbench

[[goal]]
figure = "bench_chirp_cycles"
max = 717

[[goal]]
figure = "bench_chirp_cycles_slow"
max = 717

[[goal]]
figure = "bench_pair_latency_cycles"
max = 900

[[goal]]
figure = "bench_pair_latency_cycles_slow"
max = 900

# Outline fixed at RTL freeze: 2211.84 um x 1704.78 um, the outline that 53%
# starting utilization gives on the frozen netlist by the specification's
# definition (standard cells and macros over the core less the keep-out,
# after scan insertion, before the clock tree).
[[goal]]
figure = "die_area_um2"
max = 3770701
