# Mbarara-ACQ partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[[timing.clock]]
name = "core_clk"
period_ns = 7.27
uncertainty_ns = [0.05, 0.22]
modes = ["func"]

[[timing.clock]]
name = "*"
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]
modes = ["shift"]

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[power]
corner = "slow_1p08V_125C"

# Outline at RTL freeze: 53% utilization of the final layout
[[goal]]
figure = "die_area_um2"
max = 940000
