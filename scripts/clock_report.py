#!/usr/bin/env python3
# Clock and utilization report of the final layouts

import argparse
import hashlib
import json
import os
import re
import sys

from check_floorplan import (KIT_LEFS, PARTITION_LEF, Lef, read_placement, utilization, utilization_ok,
                             utilization_window)
from outline import SCAN_TWINS, liberty_areas, netlist_counts

PARTITION = "l0tp_partition"
TOP = "l0tp"
CORNERS = ("slow", "fast")
CLOCKS = {PARTITION: ["clk"], TOP: ["axil_clk", "clk"]}

# Budgets that no document gives. The partition has no useful skew, and the
# pin budgets keep 0.3 ns for a mismatch between its tree and the top's, which
# a register far from the mean would use up. The top delays registers up to
# 0.3 ns past the mean for useful skew, and a register on a port path may be
# 0.5 ns off the mean.
REGISTER_SKEW = {PARTITION: 0.3, TOP: 0.5}

# The SRAM clocks join the tree in steps of about 0.1 ns, so the lead at the
# slow corner stays within 0.15 ns of the planned lead. At the fast corner the
# lead shrinks with the tree and hold repair covers the rest of the SRAM
# inputs' hold, so the lead only has to stay ahead of the registers.
SRAM_LEAD_TOLERANCE = 0.15
SRAM_LEAD_FAST = (0.1, 0.5)

# The register clock's tree is delayed at its port in steps of about 0.1 ns
CLOCK_PAIR_WINDOW = 0.1

# The pin budgets keep 0.3 ns for a mismatch between the partition's tree and
# the top's (Timing constraints, Pin budgets of the partition)
PARTITION_WINDOW = 0.3


class Report:
    def __init__(self):
        self.passed = 0
        self.failures = []

    def item(self, name, ok, value, limit):
        state = "PASS" if ok else "FAIL"
        print(f"{name:<56} {value:<62} {limit:<28} {state}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failures.append(name)

    def note(self, name, value):
        print(f"{name:<56} {value:<62} {'':<28} note", flush=True)


def read_figures(path):
    figures = {"registers": {}, "unclocked": [], "sram": {}, "partition": {}}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "registers":
                clock, count, unclocked = words[1], int(words[2]), int(words[3])
                entry = {"count": count, "unclocked": unclocked}
                if count > 0:
                    entry.update(low=float(words[4]), mean=float(words[5]), high=float(words[6]),
                                 low_pin=words[7], high_pin=words[8])
                figures["registers"][clock] = entry
            elif key == "unclocked":
                figures["unclocked"].append((words[1], words[2]))
            elif key in ("sram", "partition"):
                arrival = None if words[3] == "none" else float(words[3])
                figures[key].setdefault(words[1], []).append((words[2], arrival))
            elif key == "registers_without_clock":
                figures[key] = (int(words[1]), int(words[2]), words[3] if len(words) > 3 else "")
            elif key == "clocks":
                figures["clocks"] = words[1:]
            else:
                figures[key] = " ".join(words[1:])
    required = ["level", "corner", "clocks", "registers_without_clock"]
    missing = [key for key in required if key not in figures]
    if missing:
        raise ValueError(f"no {', '.join(missing)}")
    return figures


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for chunk in iter(lambda: data.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def check_inputs(report, level, run, files):
    if not run:
        report.note(f"{level} inputs", "not compared, no sign-off run given")
        return
    path = os.path.join(run, "report.json")
    if not os.path.exists(path):
        report.item(f"{level} sign-off run", False, f"no {path}", "a finished run")
        return
    recorded = json.load(open(path)).get("inputs", {})
    for name in files:
        if not os.path.exists(name):
            report.item(f"{level} input {name}", False, "missing", "as the run read it")
        elif name not in recorded:
            report.item(f"{level} input {name}", False, "not recorded by the run", "as the run read it")
        else:
            same = sha256(name) == recorded[name]
            report.item(f"{level} input {name}", same, "as the run read it" if same else "changed since the run",
                        "as the run read it")


def synthesis_area(netlist, top, liberty, blocks):
    areas = liberty_areas(liberty)
    counts = netlist_counts(netlist, top)
    for block in blocks:
        counts.pop(block, None)
    missing = sorted(master for master in counts if master not in areas)
    if missing:
        raise ValueError(f"no area for {', '.join(missing)}")
    cells = sum(count for master, count in counts.items() if master.startswith("sg13g2_"))
    scan_area = sum(areas[SCAN_TWINS.get(master, master)] * count
                    for master, count in counts.items() if master.startswith("sg13g2_"))
    return cells, scan_area


# Utilization of the final layout by the floorplan description's definition,
# and the projection from the synthesized netlist with the growth that the
# outline was sized with
def check_utilization(report, level, arguments):
    final_def = arguments.final_def[level]
    window = utilization_window(level)
    lef = Lef()
    try:
        for lef_path in KIT_LEFS + ([PARTITION_LEF] if level == TOP else []):
            lef.read(lef_path)
        rows, components = read_placement(final_def)
        percent, row_area, kinds = utilization(rows, components, lef)
    except (OSError, ValueError) as error:
        report.item(f"{level} utilization", False, f"{final_def}: {error}", window)
        return
    used = kinds["logic"][1] + kinds["antenna"][1]
    report.item(f"{level} utilization", utilization_ok(level, percent),
                f"{percent:.1f}% ({used:.0f} of {row_area:.0f} um2 of rows)", window)
    for kind, label in (("antenna", "antenna diodes, counted"), ("spare", "spare cells, not counted"),
                        ("fill", "fill and decap, not counted"), ("tap", "tap and end cells, not counted")):
        count, area = kinds[kind]
        report.note(f"{level} {label}", f"{count} cells, {area:.0f} um2")

    netlist = arguments.synth[level]
    growth = arguments.growth[level]
    try:
        cells, scan_area = synthesis_area(netlist, level, arguments.liberty, [PARTITION] if level == TOP else [])
    except (OSError, ValueError) as error:
        report.item(f"{level} synthesized netlist", False, f"{netlist}: {error}", "read")
        return
    if cells == 0:
        report.item(f"{level} synthesized netlist", False, f"no cells in {netlist}", "read")
        return
    report.note(f"{level} growth since synthesis", f"x {used / scan_area:.3f} over the scan netlist of "
                f"{scan_area:.0f} um2 (sized with x {growth:.3f}, so "
                f"{100.0 * scan_area * growth / row_area:.1f}% projected)")


def check_clocks(report, level, corner, figures):
    found = figures.get("clocks", [])
    total, orphans, first = figures["registers_without_clock"]
    report.item(f"{level} {corner} registers without a clock", total > 0 and orphans == 0,
                f"{orphans} of {total}" + (f", such as {first}" if orphans else ""), "none")
    for clock in CLOCKS[level]:
        name = f"{level} {corner} {clock}"
        entry = figures["registers"].get(clock)
        if clock not in found or entry is None or entry["count"] == 0:
            report.item(f"{name} registers", False, "no clocked register", "every register clocked")
            continue
        unclocked = [pin for owner, pin in figures["unclocked"] if owner == clock]
        report.item(f"{name} registers", entry["unclocked"] == 0,
                    f"{entry['count']} at {entry['low']:.3f} / {entry['mean']:.3f} / {entry['high']:.3f} ns"
                    + (f", {entry['unclocked']} without arrival, such as {unclocked[0]}" if unclocked else ""),
                    "every register clocked")
        skew = entry["high"] - entry["low"]
        report.item(f"{name} skew", skew <= REGISTER_SKEW[level],
                    f"{skew:.3f} ns, latest {entry['high_pin']}", f"at most {REGISTER_SKEW[level]:.2f} ns")


def check_srams(report, level, corner, figures, planned):
    mean = figures["registers"].get("clk", {}).get("mean")
    srams = figures["sram"]
    if not srams:
        report.item(f"{level} {corner} SRAM clocks", False, "no SRAM clock pin", "every SRAM")
        return
    if corner == "slow":
        low, high = planned - SRAM_LEAD_TOLERANCE, planned + SRAM_LEAD_TOLERANCE
    else:
        low, high = SRAM_LEAD_FAST
    for sram, pins in sorted(srams.items()):
        name = f"{level} {corner} SRAM {short(sram)} lead"
        arrivals = [arrival for _, arrival in pins if arrival is not None]
        if mean is None or len(arrivals) != len(pins):
            reason = (f"{len(pins) - len(arrivals)} of {len(pins)} clock pins without arrival"
                      if mean is not None else "no register mean of clk")
            report.item(name, False, reason, f"{low:.2f} to {high:.2f} ns")
            continue
        leads = [mean - arrival for arrival in arrivals]
        report.item(name, all(low <= lead <= high for lead in leads),
                    f"{min(leads):.3f} to {max(leads):.3f} ns at {len(pins)} pins, "
                    f"arrival {min(arrivals):.3f} ns", f"{low:.2f} to {high:.2f} ns")


def short(name):
    return name.replace(".u_sram.u_macro", "")


def check_top(report, corner, figures, partition, offset, view_latency):
    clk = figures["registers"].get("clk", {}).get("mean")
    axil = figures["registers"].get("axil_clk", {}).get("mean")
    if clk is not None and axil is not None:
        report.item(f"{TOP} {corner} axil_clk mean less clk mean", abs(axil - clk) <= CLOCK_PAIR_WINDOW,
                    f"{axil - clk:+.3f} ns ({axil:.3f} against {clk:.3f} ns)", f"within {CLOCK_PAIR_WINDOW:.2f} ns")
    else:
        report.item(f"{TOP} {corner} axil_clk mean less clk mean", False, "a clock has no registers",
                    f"within {CLOCK_PAIR_WINDOW:.2f} ns")
    pins = figures["partition"]
    inside = partition["registers"].get("clk", {}) if partition else {}
    if not pins:
        report.item(f"{TOP} {corner} partition clocks", False, "no partition clock pin", "four partitions")
        return
    report.note(f"{TOP} {corner} partition tree in its view", f"{view_latency:.3f} ns at the sharpest edge"
                if view_latency is not None else "no clock tree path in the view")
    for instance, entries in sorted(pins.items()):
        name = f"{TOP} {corner} {instance} registers after the top's"
        arrival = entries[0][1]
        if arrival is None or clk is None or "mean" not in inside:
            reason = "no arrival at its clk pin" if arrival is None else "no register mean of the partition run"
            report.item(name, False, reason, f"{offset:+.2f} within {PARTITION_WINDOW:.2f} ns")
            continue
        late = arrival + inside["mean"] - clk
        report.item(name, abs(late - offset) <= PARTITION_WINDOW,
                    f"{late:+.3f} ns (pin {arrival:.3f} + tree {inside['mean']:.3f} - {clk:.3f})",
                    f"{offset:+.2f} within {PARTITION_WINDOW:.2f} ns")


def view_tree_latency(path):
    if not path or not os.path.exists(path):
        return None
    text = open(path).read()
    values = [float(value) for value in
              re.findall(r'max_clock_tree_path;[^}]*?values\("\s*([-0-9.]+)', text)]
    return max(values) if values else None


def judge(arguments):
    report = Report()
    figures = {}
    for level in arguments.levels:
        for corner in CORNERS:
            path = os.path.join(arguments.out, f"{level}_{corner}.txt")
            name = f"{level} {corner} figures"
            if not os.path.exists(path):
                report.item(name, False, f"no {path}", "written by the session")
                continue
            try:
                found = read_figures(path)
            except (ValueError, IndexError) as error:
                report.item(name, False, f"{path}: {error}", "written by the session")
                continue
            if (found["level"], found["corner"]) != (level, corner):
                report.item(name, False, f"{path} holds {found['level']} {found['corner']}", "written by the session")
                continue
            figures[level, corner] = found

    for level in arguments.levels:
        files = [arguments.final_def[level], arguments.synth[level]]
        if level == TOP:
            files += [arguments.views[corner] for corner in CORNERS]
        check_inputs(report, level, arguments.run.get(level), files)
        check_utilization(report, level, arguments)
        for corner in CORNERS:
            if (level, corner) not in figures:
                continue
            check_clocks(report, level, corner, figures[level, corner])
            planned = arguments.sram_lead[level]
            check_srams(report, level, corner, figures[level, corner], planned)
            # The offset is asked for at the slow corner and scales with the
            # top's tree at the fast one
            if level == TOP:
                offset = arguments.offset
                slow = figures.get((TOP, "slow"), {}).get("registers", {}).get("clk", {}).get("mean")
                here = figures[TOP, corner]["registers"].get("clk", {}).get("mean")
                if corner != "slow" and slow and here:
                    offset *= here / slow
                check_top(report, corner, figures[TOP, corner], figures.get((PARTITION, corner)), offset,
                          view_tree_latency(arguments.views[corner]))

    count = report.passed + len(report.failures)
    print(f"{report.passed} of {count} figures passed")
    if report.failures:
        listed = ", ".join(report.failures[:5]) + (f" and {len(report.failures) - 5} more"
                                                     if len(report.failures) > 5 else "")
        print(f"clock report: FAIL, {len(report.failures)} of {count} figures: {listed}")
        return 1
    print("clock report: PASS")
    return 0


# Bad layout: one register of the partition behind two delay cells in its clock
BAD_DELAY_CELL = "sg13g2_dlygate4sd3_1"
BAD_FLOP_CELL = "sg13g2_sdfrbpq_1"


def make_bad(arguments):
    flop = location = None
    moved = False
    nets_added = components_added = False
    with open(arguments.source) as source, open(arguments.output, "w") as output:
        section = None
        for line in source:
            if re.match(r"^(COMPONENTS|NETS) \d+ ;", line):
                section = line.split()[0]
                line = f"{section} {int(line.split()[1]) + 2} ;\n"
            elif section == "COMPONENTS" and flop is None:
                match = re.match(rf"^\s*- (\S+) {BAD_FLOP_CELL} .*PLACED \( (-?\d+) (-?\d+) \)", line)
                if match:
                    flop, location = match.group(1), (match.group(2), match.group(3))
            elif line.startswith("END COMPONENTS"):
                for index in range(2):
                    output.write(f"    - clock_report_delay_{index} {BAD_DELAY_CELL} + PLACED "
                                 f"( {location[0]} {location[1]} ) N ;\n")
                components_added = True
                section = None
            elif section == "NETS" and flop and not moved and f"( {flop} CLK )" in line:
                line = line.replace(f"( {flop} CLK )", "( clock_report_delay_0 A )")
                moved = True
            elif line.startswith("END NETS"):
                output.write("    - clock_report_delay_net_0 ( clock_report_delay_0 X ) ( clock_report_delay_1 A ) "
                             "+ USE CLOCK ;\n")
                output.write(f"    - clock_report_delay_net_1 ( clock_report_delay_1 X ) ( {flop} CLK ) "
                             "+ USE CLOCK ;\n")
                nets_added = True
                section = None
            output.write(line)
    if not (flop and moved and components_added and nets_added):
        print(f"clock report: cannot put a register of {arguments.source} behind delay cells")
        return 1
    print(f"clock report: {flop.replace(chr(92), '')}/CLK behind two {BAD_DELAY_CELL} in {arguments.output}")
    return 0


def pairs(values):
    return dict(value.split("=", 1) for value in values)


def main():
    parser = argparse.ArgumentParser(description="Judge the clock and utilization figures of the final layouts.")
    commands = parser.add_subparsers(dest="command", required=True)

    checking = commands.add_parser("judge")
    checking.add_argument("--out", required=True, help="folder of the sessions' figures")
    checking.add_argument("--levels", nargs="+", default=[PARTITION, TOP], choices=[PARTITION, TOP])
    checking.add_argument("--run", nargs="*", default=[], help="LEVEL=FOLDER of each sign-off run")
    checking.add_argument("--final-def", nargs="+", required=True, help="LEVEL=DEF of the flow")
    checking.add_argument("--synth", nargs="+", required=True, help="LEVEL=NETLIST")
    checking.add_argument("--views", nargs="+", required=True, help="CORNER=LIB of the partition")
    checking.add_argument("--liberty", nargs="+", required=True, help="slow cell and SRAM views for areas")
    checking.add_argument("--growth", nargs="+", required=True, help="LEVEL=FACTOR the outline was sized with")
    checking.add_argument("--sram-lead", nargs="+", required=True, help="LEVEL=NS planned")
    checking.add_argument("--offset", type=float, required=True, help="partition clock offset at the slow corner")

    bad = commands.add_parser("bad-layout")
    bad.add_argument("source", help="the partition's final DEF")
    bad.add_argument("output")

    arguments = parser.parse_args()
    if arguments.command == "bad-layout":
        return make_bad(arguments)
    arguments.run = pairs(arguments.run)
    arguments.final_def = pairs(arguments.final_def)
    arguments.synth = pairs(arguments.synth)
    arguments.views = pairs(arguments.views)
    arguments.growth = {level: float(value) for level, value in pairs(arguments.growth).items()}
    arguments.sram_lead = {level: float(value) for level, value in pairs(arguments.sram_lead).items()}
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
