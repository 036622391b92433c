#!/usr/bin/env python3
# Bad top-level floorplan for the floorplan check

import os

HERE = os.path.dirname(os.path.abspath(__file__))
UNITS = 1000
DIE = (3741.12, 1852.20)
PARTITION = (910.08, 1500.66)
SRAM = (784.48, 118.78)


def dbu(value):
    return int(round(value * UNITS))


def main():
    # a partition of the planned size, as a bare outline
    with open(os.path.join(HERE, "bad_floorplan_partition.lef"), "w") as lef:
        lef.write("VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n\n")
        lef.write("MACRO l0tp_partition\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n")
        lef.write(f"  SIZE {PARTITION[0]} BY {PARTITION[1]} ;\nEND l0tp_partition\n\nEND LIBRARY\n")

    # the planned outline, but for a buffer in the keep-out and the east SRAM turned
    components = []
    for index in range(4):
        x = 20.16 + index * (PARTITION[0] + 20.16)
        components.append((f"u_partition{index}", "l0tp_partition", x, 30.24, "N"))
    components.append(("u_readout_buffer0", "RM_IHPSG13_1P_256x64_c2_bm_bist", 2071.20, DIE[1] - SRAM[1], "N"))
    components.append(("u_readout_buffer1", "RM_IHPSG13_1P_256x64_c2_bm_bist", 3600.00, DIE[1] - SRAM[0], "W"))
    components.append(("u_buffer_north", "sg13g2_buf_2", 1200.00, 1700.10, "N"))
    components.append(("u_buffer_keepout", "sg13g2_buf_2", 100.32, 1750.14, "N"))

    pins = [
        ("clk", "Metal4", DIE[0] / 2, DIE[1], "INPUT"),
        ("adc_sample[0]", "Metal2", 44.16, 0.0, "INPUT"),
        ("primitive_valid", "Metal2", 1000.32, DIE[1], "OUTPUT"),
        ("readout_tvalid", "Metal2", 2900.16, DIE[1], "OUTPUT"),
        ("axil_clk", "Metal3", 0.0, 1560.30, "INPUT"),
        ("scan_enable", "Metal3", DIE[0], 1600.20, "INPUT"),
    ]
    taps = [("VDD_CH", "POWER", x, 4.0) for x in (311.76, 935.28, 1558.80, 2182.32, 2805.84, 3429.36)]
    taps += [("VSS", "GROUND", x, 3.0) for x in (604.96, 1835.20, 3095.68)]
    taps += [("VSS", "GROUND", x, DIE[1] - 3.0) for x in (591.48, 1909.32, 3149.64)]
    taps += [("VDD_AON", "POWER", x, DIE[1] - 4.0) for x in (467.64, 1402.92, 2338.20, 3273.48)]

    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN l0tp ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {dbu(DIE[0])} {dbu(DIE[1])} ) ;",
             ]
    # rows over the north strip, full width
    row = 1538.46
    index = 0
    while row + 3.78 <= DIE[1] + 1e-6:
        orient = "N" if index % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{index} CoreSite 0 {dbu(row)} {orient} DO {int(round(DIE[0] / 0.48))} BY 1 STEP 480 0 ;")
        row += 3.78
        index += 1
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orient in components:
        lines.append(f"    - {name} {master} + FIXED ( {dbu(x)} {dbu(y)} ) {orient} ;")
    lines.append("END COMPONENTS")
    nets = sorted({net for net, *_ in taps})
    lines.append(f"PINS {len(pins) + len(nets)} ;")
    for name, layer, x, y, direction in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} ( -100 -370 ) ( 100 370 )")
        lines.append(f"        + PLACED ( {dbu(x)} {dbu(min(max(y, 0.37), DIE[1] - 0.37))} ) N ;")
    for net in nets:
        use = next(u for n, u, *_ in taps if n == net)
        lines.append(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use}")
        ports = [(x, y) for n, _, x, y in taps if n == net]
        for index, (x, y) in enumerate(ports):
            end = " ;" if index == len(ports) - 1 else ""
            lines.append("      + PORT + LAYER TopMetal2 ( -20000 -3000 ) ( 20000 3000 )")
            lines.append(f"        + FIXED ( {dbu(x)} {dbu(y)} ) N{end}")
    lines.append("END PINS")
    lines.append("END DESIGN")
    with open(os.path.join(HERE, "bad_floorplan.def"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"make_bad_floorplan: wrote bad_floorplan.def and bad_floorplan_partition.lef in {HERE}")


if __name__ == "__main__":
    main()
