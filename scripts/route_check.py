#!/usr/bin/env python3
# Routed layout check of one level

import argparse
import os
import re
import subprocess
import sys

TIMING_LINE = re.compile(
    r"^final timing, (slow|fast): worst setup slack (-?[0-9.]+) ns, .*worst hold slack (-?[0-9.]+) ns")
NETS_LINE = re.compile(r"^route check nets: ([0-9]+) signal nets, ([0-9]+) unrouted$")


def pending_keys(path):
    keys = set()
    with open(path) as file:
        for line in file:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--dir", required=True, help="the level's build folder")
    parser.add_argument("--lef", action="append", default=[], help="LEF files in reading order")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--drc-report", default="route_drc.rpt", help="the last detailed route's report, in the folder")
    parser.add_argument("--timing-log", default="finish.log", help="log with the final timing lines, in the folder")
    args = parser.parse_args()

    failures = []
    opened = []

    # router violations left by the last detailed route
    drc = os.path.join(args.dir, args.drc_report)
    if not os.path.exists(drc):
        failures.append(f"no router report {drc}")
    else:
        with open(drc) as file:
            violations = len(re.findall(r"violation type:", file.read()))
        print(f"route check {args.level}: {violations} router violations in {drc}")
        if violations:
            failures.append(f"{violations} router violations")

    # router violations left by the ECO stage, which routes again only when it
    # balances the clock or repairs timing
    eco_log = os.path.join(args.dir, "eco.log")
    if not os.path.exists(eco_log):
        failures.append(f"no ECO log {eco_log}")
    else:
        with open(eco_log) as file:
            text = file.read()
        rounds = re.findall(r"^eco: (?:clock )?round \d+, (\d+) router violations", text, re.MULTILINE)
        if rounds:
            print(f"route check {args.level}: {rounds[-1]} router violations after the ECO's last round")
            if int(rounds[-1]):
                failures.append(f"{rounds[-1]} router violations after the ECO")
        elif re.search(r"^eco: .*eco\.odb is route\.odb unchanged", text, re.MULTILINE):
            print(f"route check {args.level}: the ECO stage changed nothing")
        else:
            failures.append(f"neither a routed round nor an unchanged database in {eco_log}")

    # slack of the final database at both corners, from the flow's extraction
    finish = os.path.join(args.dir, args.timing_log)
    corners = {}
    if os.path.exists(finish):
        with open(finish) as file:
            for line in file:
                match = TIMING_LINE.match(line)
                if match:
                    corners[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    for corner in ("slow", "fast"):
        if corner not in corners:
            failures.append(f"no final timing line for the {corner} corner in {finish}")
            continue
        setup, hold = corners[corner]
        print(f"route check {args.level}: {corner} setup {setup:+.3f} ns, hold {hold:+.3f} ns")
        for kind, slack in (("setup", setup), ("hold", hold)):
            if slack < 0:
                key = f"{args.level}:slack"
                if key in pending_keys(args.pending):
                    opened.append(f"{corner} {kind} {slack:+.3f} ns, listed under {key}")
                else:
                    failures.append(f"{corner} {kind} slack {slack:+.3f} ns, not listed in {args.pending}")

    # signal nets without wires
    database = os.path.join(args.dir, "final.def")
    missing = [path for path in [database] + args.lef if not os.path.exists(path)]
    if missing:
        failures.append("missing " + ", ".join(missing))
    else:
        result = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-exit", "scripts/unrouted_nets.tcl"],
            env=dict(os.environ, ROUTE_CHECK_DEF=database, ROUTE_CHECK_LEFS=" ".join(args.lef)), capture_output=True, text=True)
        counts = [NETS_LINE.match(line) for line in result.stdout.splitlines()]
        counts = [match for match in counts if match]
        for line in result.stdout.splitlines():
            if line.startswith("unrouted net:"):
                print(f"route check {args.level}: {line}")
        if result.returncode != 0 or len(counts) != 1:
            failures.append(f"the unrouted net count did not run (exit {result.returncode})")
            sys.stdout.write(result.stdout[-2000:] + result.stderr[-2000:])
        else:
            checked, unrouted = int(counts[0].group(1)), int(counts[0].group(2))
            print(f"route check {args.level}: {checked} signal nets, {unrouted} unrouted")
            if checked == 0:
                failures.append("no signal nets found")
            if unrouted:
                failures.append(f"{unrouted} unrouted nets")

    for line in opened:
        print(f"route check {args.level}: open, {line}")
    if failures:
        print(f"route check {args.level}: FAIL, " + "; ".join(failures))
        return 1
    print(f"route check {args.level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
