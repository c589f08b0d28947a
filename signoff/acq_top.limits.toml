# Mbarara-ACQ top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[[timing.clock]]
name = "core_clk"
period_ns = 7.27
uncertainty_ns = [0.05, 0.22]
modes = ["func"]

[[timing.clock]]
name = "axi_clk"
period_ns = 14.54
uncertainty_ns = [0.05, 0.22]
modes = ["func"]

[[timing.clock]]
name = "*"
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]
modes = ["shift"]

[[timing.port]]
name = "lane_*"
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 20
modes = ["func"]

[[timing.port]]
name = "out_*"
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20
modes = ["func"]

[[timing.port]]
name = "pulser_*"
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 20
modes = ["func"]

[[timing.port]]
name = "s_axi_*"
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]
driver = "sg13g2_buf_2"
load_ff = 20
modes = ["func"]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[power]
corner = "slow_1p08V_125C"

[[goal]]
figure = "bench_set_cycles"
max = 3.0

# Outline at RTL freeze: four partitions at 53% utilization in a row with the routing strip,
# inside a rectangle of about 4:1
[[goal]]
figure = "die_area_um2"
max = 5620000
