kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name = "cpu_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 5.53]
output_ns = [0.0, 5.53]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 11.25]
output_ns = [0.0, 11.25]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_block_interval_cycles"
max = 6000

[[goal]]
figure = "bench_detection_latency_cycles"
max = 9000

# Outline fixed at RTL freeze: die 2,186.40 x 1,459.08 um, 53% utilization, 1.5:1 wide
[[goal]]
figure = "die_area_um2"
min = 3189000
max = 3191300

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51
