#!/usr/bin/env python3
# Outline from a synthesized netlist

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
AREA = re.compile(r"^\s*area\s*:\s*([\d.]+)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}

# Flops and their scan twins, as the floorplan swaps them
SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as liberty:
            for line in liberty:
                match = CELL.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = AREA.match(line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def netlist_counts(path, top):
    counts = collections.Counter()
    module = None
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if words[:1] == ["module"]:
                module = words[1].split("(")[0]
                continue
            if module != top:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                counts[match.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Derive a level's outline from its netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--growth", type=float, default=1.15,
                        help="clock tree and repair buffers over the scan netlist")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--width", type=float, help="core width in um")
    parser.add_argument("--blocked", type=float, default=0.0,
                        help="core area in um2 that is neither free nor a macro (keep-out)")
    parser.add_argument("--blocks", nargs="*", default=[],
                        help="hardened blocks that lie outside this core")
    arguments = parser.parse_args()

    areas = liberty_areas(arguments.liberty)
    counts = netlist_counts(arguments.netlist, arguments.top)
    blocks = {master: counts.pop(master) for master in arguments.blocks if master in counts}
    missing = sorted(master for master in counts if master not in areas)
    if missing:
        sys.exit(f"outline: no area for {', '.join(missing)}")

    macro_area = 0.0
    cell_area = 0.0
    scan_area = 0.0
    cells = flops = macros = 0
    for master, count in counts.items():
        area = areas[master] * count
        if master.startswith("sg13g2_"):
            cells += count
            cell_area += area
            twin = SCAN_TWINS.get(master, master)
            scan_area += areas[twin] * count
            if master in SCAN_TWINS:
                flops += count
        else:
            macros += count
            macro_area += area

    final_area = scan_area * arguments.growth
    free_area = final_area / arguments.utilization
    core_area = free_area + macro_area + arguments.blocked

    rows = [
        ("cells", f"{cells}"),
        ("flops", f"{flops}"),
        ("macros", f"{macros}"),
        ("hardened blocks", f"{sum(blocks.values())}"),
        ("cell area", f"{cell_area:.0f} um2"),
        ("macro area", f"{macro_area:.0f} um2"),
        ("cell area with scan flops", f"{scan_area:.0f} um2"),
        (f"with tree and repair (x{arguments.growth:.2f})", f"{final_area:.0f} um2"),
        (f"free area at {arguments.utilization:.0%}", f"{free_area:.0f} um2"),
        ("core area", f"{core_area:.0f} um2"),
    ]
    if arguments.width:
        rows.append((f"core height at {arguments.width:.2f} um wide",
                     f"{core_area / arguments.width:.1f} um"))
    for name, value in rows:
        print(f"{name:<36} {value}")


if __name__ == "__main__":
    main()
