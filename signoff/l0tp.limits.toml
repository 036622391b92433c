# Tetbury-L0TP top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Planned own cells of the top are 24,000; the ceiling is twice that
cells = 48000

[limits]
# IR: 2% at 1.25 times full-rate power is 1.6% at the workload's power,
# shared as 0.8% in the top and 0.8% inside a partition
ir_drop_pct = 0.8

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Clocks: core 155 MHz, register interface 77.5 MHz, scan shift 20 MHz
[[timing.clock]]
name = ["clk"]
modes = ["functional", "channel_off"]
period_ns = 6.4516
uncertainty_ns = [0.05, 0.194]

[[timing.clock]]
name = ["axil_clk"]
modes = ["functional", "channel_off"]
period_ns = 12.9032
uncertainty_ns = [0.05, 0.387]

[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Port budgets in the functional modes
[[timing.port]]
name = ["adc_*"]
modes = ["functional", "channel_off"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = ["primitive_*"]
modes = ["functional", "channel_off"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["readout_*", "accept_*"]
modes = ["functional", "channel_off"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["axil_*"]
modes = ["functional", "channel_off"]
input_ns = [0.0, 7.1]
output_ns = [0.0, 7.1]

[[timing.port]]
name = ["scan_*"]
modes = ["functional", "channel_off"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Port budgets in scan shift: 40% of the 50 ns shift period for the tester
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 30.0
against = "mean"

# Throughput and latency from the sustained workload
[[goal]]
figure = "bench_primitive_rate_mhz"
min = 155.0

[[goal]]
figure = "bench_latency_cycles"
max = 26

# Outline at RTL freeze: 3,741.12 x 1,855.98 um, from the frozen netlists
# at 62% utilization in the partitions and 66% in the top
[[goal]]
figure = "die_area_um2"
max = 6943500
