# Sharpening stage, the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Planned size, about 32,000 cells
cells = 32000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks, from one source with rising edges aligned
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.5]

# Scan shift, one test clock on both clock ports
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# Luma stream, neighbours adjacent
[[timing.port]]
name = "s_axis_luma_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "m_axis_luma_*"
modes = ["func"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

# Control, fabric far
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 9.2]
output_ns = [0.0, 9.2]
driver = "sg13g2_buf_4"
load_ff = 20

# Every port in scan shift, 40% of the shift period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Clocks, resets and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

# Six 512x64 macros at full size
[[goal]]
figure = "macro_area_um2"
min = 900000

# One pixel per cycle, printed by the workload run
[[goal]]
figure = "bench_px_per_kcycle"
min = 1000

# Fixed part of the latency
[[goal]]
figure = "bench_fixed_latency_cycles"
max = 48

# Outline fixed at RTL freeze, 3,680 by 920 um from 53% utilization
[[goal]]
figure = "die_area_um2"
max = 3385600
