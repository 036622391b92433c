include = "signoff/l0tp.limits.toml"
design = "designs/l0tp.json"

# axil_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/l0tp/synth.v"
def = "build/l0tp/final.def"
gds = "build/l0tp/final.gds"

# Power at the workload, at least 15% under the 289.72 mW of release 1.3, partitions included
[[goal]]
figure = "power_mw"
max = 246.26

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
reason = "outside resets, asserted asynchronously and released through a two-flop synchronizer in their own domain; the other domain takes an assertion only through two-flop synchronizers of the request, response and running flags, and the register readies through the slave reset synchronizer, which both resets feed"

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
