# Tetbury-L0TP channel partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Planned cells of one partition are 26,000; the ceiling is twice that
cells = 52000

[limits]
# IR: 2% at 1.25 times full-rate power is 1.6% at the workload's power,
# shared as 0.8% in the top and 0.8% inside a partition
ir_drop_pct = 0.8

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks: core 155 MHz, scan shift 20 MHz
[[timing.clock]]
name = ["clk"]
modes = ["functional"]
period_ns = 6.4516
uncertainty_ns = [0.05, 0.194]

[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Outline at RTL freeze: 910.08 x 1,504.44 um, from the frozen netlist at
# 62% utilization
[[goal]]
figure = "die_area_um2"
max = 1369200
