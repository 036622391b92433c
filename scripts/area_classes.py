#!/usr/bin/env python3
# Routed cell area by class

import argparse
import collections
import fnmatch
import os
import re
import sys

from check_floorplan import KIT_LEFS, Lef, cell_kind
from outline import INSTANCE, KEYWORDS, SCAN_TWINS

# Cells that a layout step adds, by the name that the step gives them. The
# first match wins; a name that matches none stops the script.
ADDED = [
    ("clock tree buffers and inverters", ["clkbuf_*", "clkload*", "clock_balance*", "clock_root_delay*",
                                          "axil_clock_delay*", "partition_root_clock_buffer*",
                                          "*_clock_buffer", "*_clock_delay*", "sram_clock_*", "clock_mend*"]),
    ("useful-skew clock buffers", ["late_clock*"]),
    ("hold buffers and delay cells", ["hold*"]),
    ("setup-repair buffers", ["rebuffer*", "split*"]),
    ("setup-repair rebuilt logic", ["remap*", "clone*"]),
    ("slew, load and wire-length buffers", ["load_slew*", "fanout*", "max_length*", "max_cap*", "wire*",
                                            "channel_mouth_*"]),
    ("port buffers", ["port_buffer*", "input*", "output*"]),
    ("SRAM input buffers", ["sram_input_buffer*"]),
    ("scan output gates", ["scan_out_gate*"]),
    ("tie cells", ["tie*"]),
]
CLOCK_GATES = ("sg13g2_lgcp", "sg13g2_slgcp")
TIES = ("sg13g2_tiehi", "sg13g2_tielo")
SCAN_PINS = {"SCD", "SCE"}


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path, top):
    """Instance name to master of the level's module in a structural netlist"""
    cells = {}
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
                cells[plain(match.group(2))] = match.group(1)
    if not cells:
        raise ValueError(f"{path}: no cells in module {top}")
    return cells


def read_components(path):
    """Instance name to master of a DEF's components"""
    cells = {}
    inside = False
    with open(path) as text:
        for line in text:
            if re.match(r"^COMPONENTS \d+ ;", line):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                cells[plain(words[1])] = words[2]
    if not cells:
        raise ValueError(f"{path}: no components")
    return cells


def read_nets(path):
    """Each net's pins as (instance, pin) pairs"""
    nets = []
    inside = False
    statement = []
    with open(path) as text:
        for line in text:
            if re.match(r"^NETS \d+ ;", line):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                body = " ".join(statement)
                statement = []
                head = body.split("+")[0]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                nets.append([(plain(inst), pin) for inst, pin in pins])
    return nets


def added_class(name, master):
    for label, patterns in ADDED:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return label
    if master.startswith(TIES):
        return "tie cells"
    return None


def hold_endpoints(final_def, cells):
    """Count of hold cells by the pin that their chain ends on"""
    drives = {}
    for pins in read_nets(final_def):
        drivers = [inst for inst, pin in pins if inst in cells and fnmatch.fnmatchcase(inst, "hold*") and pin == "X"]
        for driver in drivers:
            drives[driver] = [(inst, pin) for inst, pin in pins if inst != driver]
    ends = collections.Counter()
    for name in drives:
        seen = set()
        frontier = [name]
        kinds = set()
        while frontier:
            inst = frontier.pop()
            if inst in seen:
                continue
            seen.add(inst)
            for load, pin in drives.get(inst, []):
                if load in drives:
                    frontier.append(load)
                elif load == "PIN":
                    kinds.add("output port")
                elif pin in SCAN_PINS:
                    kinds.add("scan data or enable pin (scan_shift)")
                elif pin == "D":
                    kinds.add("register data pin (functional)")
                elif load in cells and not cells[load].startswith("sg13g2_"):
                    kinds.add(f"{cells[load]} pin")
                else:
                    kinds.add("logic")
        for kind in kinds or {"no load"}:
            ends[kind] += 1
    return ends


def classify(level, netlist, stages, lef):
    """Area by class, stage of origin, and the utilization's figures"""
    synth = read_netlist(netlist, level)
    staged = [(stage, read_components(path)) for stage, path in stages]
    final = staged[-1][1]

    def size(master):
        if master not in lef.macros:
            raise ValueError(f"no LEF macro {master}")
        width, height = lef.macros[master]["size"]
        return width * height

    def first_stage(test):
        for stage, components in staged:
            if test(components):
                return stage
        return "none"

    table = collections.OrderedDict()

    def add(label, stage, area, count=1):
        row = table.setdefault(label, {"count": 0, "area": 0.0, "stages": collections.Counter()})
        row["count"] += count
        row["area"] += area
        row["stages"][stage] += area

    unknown = []
    counted = 0.0
    for name, master in final.items():
        kind = cell_kind(name, lef.macros[master]) if master in lef.macros else None
        if kind is None:
            raise ValueError(f"no LEF macro {master}")
        if kind not in ("logic", "antenna"):
            continue
        counted += size(master)
        if name in synth:
            start = SCAN_TWINS.get(synth[name], synth[name])
            if master.startswith(CLOCK_GATES):
                label = "clock gates (netlist)"
            elif master.startswith(TIES):
                label = "tie cells (netlist)"
            elif "dfr" in master or "sdfr" in master:
                label = "flops (scan netlist)"
            else:
                label = "logic (scan netlist)"
            add(label, "netlist", size(start))
            if master != start:
                stage = first_stage(lambda components: components.get(name, start) != start)
                change = size(master) - size(start)
                add("sizing up" if change > 0 else "sizing down", stage, change)
            continue
        label = "antenna diodes" if kind == "antenna" else added_class(name, master)
        if label is None:
            unknown.append(f"{name} ({master})")
            continue
        add(label, first_stage(lambda components: name in components), size(master))
    if unknown:
        raise ValueError(f"{len(unknown)} cells of no class, such as {', '.join(unknown[:5])}")

    removed = collections.Counter()
    for name, master in synth.items():
        if name in final or not master.startswith("sg13g2_"):
            continue
        removed[first_stage(lambda components: name not in components)] += size(SCAN_TWINS.get(master, master))
    scan_area = sum(size(SCAN_TWINS.get(master, master)) for master in synth.values() if master.startswith("sg13g2_"))
    return table, removed, counted, scan_area


def main():
    parser = argparse.ArgumentParser(description="Routed cell area of a level by class and stage of origin.")
    parser.add_argument("level")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist")
    parser.add_argument("--stages", nargs="+", required=True, help="STAGE=DEF in flow order, the final one last")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files beside the kit's")
    parser.add_argument("--hold", action="store_true", help="also the pins that hold chains end on")
    arguments = parser.parse_args()

    lef = Lef()
    try:
        for path in KIT_LEFS + arguments.lef:
            lef.read(path)
        stages = [tuple(item.split("=", 1)) for item in arguments.stages]
        for stage, path in stages:
            if not os.path.exists(path):
                raise ValueError(f"no {path} for stage {stage}")
        table, removed, counted, scan_area = classify(arguments.level, arguments.netlist, stages, lef)
    except (OSError, ValueError) as error:
        print(f"area classes {arguments.level}: FAIL, {error}")
        return 1

    names = [stage for stage, _ in stages]
    total = sum(row["area"] for row in table.values())
    print(f"area classes {arguments.level}: {counted:.0f} um2 of counted cells, scan netlist {scan_area:.0f} um2, "
          f"x {counted / scan_area:.3f}")
    print(f"{'class':40s} {'cells':>7s} {'um2':>9s}  by stage (um2)")
    for label, row in table.items():
        stages_text = ", ".join(f"{stage} {row['stages'][stage]:.0f}" for stage in ["netlist"] + names
                                if abs(row["stages"].get(stage, 0.0)) >= 0.5)
        print(f"{label:40s} {row['count']:7d} {row['area']:9.0f}  {stages_text}")
    print(f"{'sum':40s} {'':7s} {total:9.0f}")
    if abs(total - counted) > 1.0:
        print(f"area classes {arguments.level}: FAIL, the classes add up to {total:.0f} um2, not {counted:.0f}")
        return 1
    for stage, area in removed.items():
        print(f"netlist cells removed at {stage}: {area:.0f} um2 of the scan netlist")
    if arguments.hold:
        final_def = stages[-1][1]
        ends = hold_endpoints(final_def, read_components(final_def))
        for kind, count in ends.most_common():
            print(f"hold cells whose chain ends on a {kind}: {count}")
    print(f"area classes {arguments.level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
