include = "signoff/l0tp_partition.limits.toml"
design = "designs/l0tp_partition.json"

[files]
synth = "build/l0tp_partition/synth.v"
def = "build/l0tp_partition/final.def"
gds = "build/l0tp_partition/final.gds"

# Power at the workload, at least 15% under the 57.27 mW of release 1.3
[[goal]]
figure = "power_mw"
max = 48.68

# Modes
[[mode]]
name = "functional"
sdc = ["constraints/l0tp_partition.functional.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/l0tp_partition.scan_shift.sdc"]

# Pin budgets, the partition's share of each path into and out of the top
[[timing.port]]
name = ["energy_bus*"]
modes = ["functional"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["adc_*"]
modes = ["functional"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = ["*"]
modes = ["functional"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 23.0]
output_ns = [0.0, 23.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 30.0
against = "mean"

# History and derandomizer memories, and the top's readout buffers, which
# the partition's bench builds with the rest of the RTL
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The configuration words carry 23 bits of fields; the rest are read nowhere
[[allow]]
what = "unread_input"
names = ["config_data"]
reason = "bits 31 to 23 of a configuration word hold no field in any register"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the test-mode pin keeps the partition's pins equal to the top's view of it; inside the partition the clock gates take scan_enable, and only the top's clamps and reset gates read scan_mode"

# IR feed points
# The top's TopMetal2 trunks join every TopMetal1 supply strap by TopVia2 along its whole length, so the
# partition is fed at points along each strap's centre line. The drop in the trunks is the top's share.
[power]
sources.VDD_CH = [
  ["TopMetal1", 34.8, 2.0], ["TopMetal1", 34.8, 190.0], ["TopMetal1", 34.8, 380.0], ["TopMetal1", 34.8, 570.0], ["TopMetal1", 34.8, 760.0], ["TopMetal1", 34.8, 950.0], ["TopMetal1", 34.8, 1140.0], ["TopMetal1", 34.8, 1330.0], ["TopMetal1", 34.8, 1500.0],
  ["TopMetal1", 134.8, 2.0], ["TopMetal1", 134.8, 190.0], ["TopMetal1", 134.8, 380.0], ["TopMetal1", 134.8, 570.0], ["TopMetal1", 134.8, 760.0], ["TopMetal1", 134.8, 950.0], ["TopMetal1", 134.8, 1140.0], ["TopMetal1", 134.8, 1330.0], ["TopMetal1", 134.8, 1500.0],
  ["TopMetal1", 234.8, 2.0], ["TopMetal1", 234.8, 190.0], ["TopMetal1", 234.8, 380.0], ["TopMetal1", 234.8, 570.0], ["TopMetal1", 234.8, 760.0], ["TopMetal1", 234.8, 950.0], ["TopMetal1", 234.8, 1140.0], ["TopMetal1", 234.8, 1330.0], ["TopMetal1", 234.8, 1500.0],
  ["TopMetal1", 334.8, 2.0], ["TopMetal1", 334.8, 190.0], ["TopMetal1", 334.8, 380.0], ["TopMetal1", 334.8, 570.0], ["TopMetal1", 334.8, 760.0], ["TopMetal1", 334.8, 950.0], ["TopMetal1", 334.8, 1140.0], ["TopMetal1", 334.8, 1330.0], ["TopMetal1", 334.8, 1500.0],
  ["TopMetal1", 434.8, 2.0], ["TopMetal1", 434.8, 190.0], ["TopMetal1", 434.8, 380.0], ["TopMetal1", 434.8, 570.0], ["TopMetal1", 434.8, 760.0], ["TopMetal1", 434.8, 950.0], ["TopMetal1", 434.8, 1140.0], ["TopMetal1", 434.8, 1330.0], ["TopMetal1", 434.8, 1500.0],
  ["TopMetal1", 534.8, 2.0], ["TopMetal1", 534.8, 190.0], ["TopMetal1", 534.8, 380.0], ["TopMetal1", 534.8, 570.0], ["TopMetal1", 534.8, 760.0], ["TopMetal1", 534.8, 950.0], ["TopMetal1", 534.8, 1140.0], ["TopMetal1", 534.8, 1330.0], ["TopMetal1", 534.8, 1500.0],
  ["TopMetal1", 634.8, 2.0], ["TopMetal1", 634.8, 190.0], ["TopMetal1", 634.8, 380.0], ["TopMetal1", 634.8, 570.0], ["TopMetal1", 634.8, 760.0], ["TopMetal1", 634.8, 950.0], ["TopMetal1", 634.8, 1140.0], ["TopMetal1", 634.8, 1330.0], ["TopMetal1", 634.8, 1500.0],
  ["TopMetal1", 734.8, 2.0], ["TopMetal1", 734.8, 190.0], ["TopMetal1", 734.8, 380.0], ["TopMetal1", 734.8, 570.0], ["TopMetal1", 734.8, 760.0], ["TopMetal1", 734.8, 950.0], ["TopMetal1", 734.8, 1140.0], ["TopMetal1", 734.8, 1330.0], ["TopMetal1", 734.8, 1500.0],
  ["TopMetal1", 834.8, 2.0], ["TopMetal1", 834.8, 190.0], ["TopMetal1", 834.8, 380.0], ["TopMetal1", 834.8, 570.0], ["TopMetal1", 834.8, 760.0], ["TopMetal1", 834.8, 950.0], ["TopMetal1", 834.8, 1140.0], ["TopMetal1", 834.8, 1330.0], ["TopMetal1", 834.8, 1500.0]
]
sources.VSS = [
  ["TopMetal1", 84.8, 2.0], ["TopMetal1", 84.8, 190.0], ["TopMetal1", 84.8, 380.0], ["TopMetal1", 84.8, 570.0], ["TopMetal1", 84.8, 760.0], ["TopMetal1", 84.8, 950.0], ["TopMetal1", 84.8, 1140.0], ["TopMetal1", 84.8, 1330.0], ["TopMetal1", 84.8, 1500.0],
  ["TopMetal1", 184.8, 2.0], ["TopMetal1", 184.8, 190.0], ["TopMetal1", 184.8, 380.0], ["TopMetal1", 184.8, 570.0], ["TopMetal1", 184.8, 760.0], ["TopMetal1", 184.8, 950.0], ["TopMetal1", 184.8, 1140.0], ["TopMetal1", 184.8, 1330.0], ["TopMetal1", 184.8, 1500.0],
  ["TopMetal1", 284.8, 2.0], ["TopMetal1", 284.8, 190.0], ["TopMetal1", 284.8, 380.0], ["TopMetal1", 284.8, 570.0], ["TopMetal1", 284.8, 760.0], ["TopMetal1", 284.8, 950.0], ["TopMetal1", 284.8, 1140.0], ["TopMetal1", 284.8, 1330.0], ["TopMetal1", 284.8, 1500.0],
  ["TopMetal1", 384.8, 2.0], ["TopMetal1", 384.8, 190.0], ["TopMetal1", 384.8, 380.0], ["TopMetal1", 384.8, 570.0], ["TopMetal1", 384.8, 760.0], ["TopMetal1", 384.8, 950.0], ["TopMetal1", 384.8, 1140.0], ["TopMetal1", 384.8, 1330.0], ["TopMetal1", 384.8, 1500.0],
  ["TopMetal1", 484.8, 2.0], ["TopMetal1", 484.8, 190.0], ["TopMetal1", 484.8, 380.0], ["TopMetal1", 484.8, 570.0], ["TopMetal1", 484.8, 760.0], ["TopMetal1", 484.8, 950.0], ["TopMetal1", 484.8, 1140.0], ["TopMetal1", 484.8, 1330.0], ["TopMetal1", 484.8, 1500.0],
  ["TopMetal1", 584.8, 2.0], ["TopMetal1", 584.8, 190.0], ["TopMetal1", 584.8, 380.0], ["TopMetal1", 584.8, 570.0], ["TopMetal1", 584.8, 760.0], ["TopMetal1", 584.8, 950.0], ["TopMetal1", 584.8, 1140.0], ["TopMetal1", 584.8, 1330.0], ["TopMetal1", 584.8, 1500.0],
  ["TopMetal1", 684.8, 2.0], ["TopMetal1", 684.8, 190.0], ["TopMetal1", 684.8, 380.0], ["TopMetal1", 684.8, 570.0], ["TopMetal1", 684.8, 760.0], ["TopMetal1", 684.8, 950.0], ["TopMetal1", 684.8, 1140.0], ["TopMetal1", 684.8, 1330.0], ["TopMetal1", 684.8, 1500.0],
  ["TopMetal1", 784.8, 2.0], ["TopMetal1", 784.8, 190.0], ["TopMetal1", 784.8, 380.0], ["TopMetal1", 784.8, 570.0], ["TopMetal1", 784.8, 760.0], ["TopMetal1", 784.8, 950.0], ["TopMetal1", 784.8, 1140.0], ["TopMetal1", 784.8, 1330.0], ["TopMetal1", 784.8, 1500.0],
  ["TopMetal1", 884.8, 2.0], ["TopMetal1", 884.8, 190.0], ["TopMetal1", 884.8, 380.0], ["TopMetal1", 884.8, 570.0], ["TopMetal1", 884.8, 760.0], ["TopMetal1", 884.8, 950.0], ["TopMetal1", 884.8, 1140.0], ["TopMetal1", 884.8, 1330.0], ["TopMetal1", 884.8, 1500.0]
]

# Scan
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"
