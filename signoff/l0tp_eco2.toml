include = "signoff/l0tp.limits.toml"
design = "designs/l0tp_eco2.json"

# axil_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/l0tp_eco2/synth.v"
def = "build/l0tp_eco2/final.def"
gds = "build/l0tp_eco2/final.gds"

# Metal-only change of the routed and filled top of release 1.2 (ECO 1):
# the same cells in the same places, fill included, and the same pins,
# outline, ports and clock tree. The new wires keep to Metal2 to Metal5, so
# the layers from TopVia1 up stay as they were. The new Via1 cuts on the
# spare cells' Metal1 pins count as Metal1 changes here, so Metal1 is not
# listed (doc/integration.rst, ECO 2, gives the masks from the XOR of the
# two GDS files).
[frozen]
start = "build/l0tp_eco1/final.def"
keep = ["base_layers", "pins", "outline", "ports", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "ECO 2 joins spare cells by metal; the base layers of release 1.2 are committed"

# Targets of the change: no cell added, removed or moved, and only the
# nets of the spare cells, their taps and ties, and the neighbours that the
# router lays again beside them rerouted. The estimate, set before the first
# trial, is 250: about 37 nets touched, at the 3.8 rerouted nets for each
# touched one that ECO 1 showed (139 for 37), and margin for wires up to
# 1.3 mm long between the clusters.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 250

# Modes
[[mode]]
name = "functional"
sdc = ["constraints/l0tp.functional.sdc"]

[[mode]]
name = "channel_off"
sdc = ["constraints/l0tp.channel_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/l0tp.scan_shift.sdc"]

# The power handshake acknowledge, which the limits leave open
[[timing.port]]
name = ["power_off_ack"]
modes = ["functional", "channel_off"]
output_ns = [0.0, 3.2]

# Memories and the hardened partition
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "l0tp_partition"
lef = "build/l0tp_partition/abstract.lef"
gds = "build/l0tp_partition/final.gds"
lib = { slow = "build/l0tp_partition/l0tp_partition_slow.lib", typical = "build/l0tp_partition/l0tp_partition_typ.lib", fast = "build/l0tp_partition/l0tp_partition_fast.lib" }

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["functional", "channel_off"]
reason = "outside resets, asserted asynchronously and released through a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["scan_shift"]
reason = "scan_mode holds the synchronized resets released through an OR after the two flops, so shifting never resets a domain"

[[crossing]]
scheme = "synchroniser"
from = ["power_off_request"]
reason = "outside pin that may change at any time, taken by the power sequencer through a two-flop synchronizer"

# IR feed points at the taps: VDD_CH six and VSS three on the south edge, VDD_AON four and VSS three on the north
[power]
sources.VDD_CH = [
  ["TopMetal2", 311.76, 4.0], ["TopMetal2", 935.28, 4.0], ["TopMetal2", 1558.8, 4.0],
  ["TopMetal2", 2182.32, 4.0], ["TopMetal2", 2805.84, 4.0], ["TopMetal2", 3429.36, 4.0]
]
sources.VDD_AON = [
  ["TopMetal2", 467.64, 1840.64], ["TopMetal2", 1402.92, 1840.64],
  ["TopMetal2", 2338.2, 1840.64], ["TopMetal2", 3273.48, 1840.64]
]
sources.VSS = [
  ["TopMetal2", 604.96, 3.0], ["TopMetal2", 1835.2, 3.0], ["TopMetal2", 3095.68, 3.0],
  ["TopMetal2", 591.48, 1841.64], ["TopMetal2", 1909.32, 1841.64], ["TopMetal2", 3149.64, 1841.64]
]

# Register interface bits that no register holds
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the register interface answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]",
         "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[3]"]
reason = "the widest register holds 23 bits, so write data bits 23 to 31 and the strobe of byte 3 are ignored, as the register map gives"

# Scan
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"
