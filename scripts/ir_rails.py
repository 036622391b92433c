#!/usr/bin/env python3
# Static IR drop per rail across both levels

import argparse
import filecmp
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

SCRIPT = Path(__file__).with_name("ir_rails.tcl")
RAIL_LINE = re.compile(
    r"^ir rail (\S+) (\S+) worst_v (\S+) average_v (\S+) power_w (\S+) sinks (\d+) "
    r"worst_sink (\S+) at \((\S+), (\S+)\)$"
)


class Failure(Exception):
    pass


def feed_points(config):
    try:
        with open(config, "rb") as file:
            sources = tomllib.load(file).get("power", {}).get("sources", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"cannot read {config}: {error}")
    if not sources:
        raise Failure(f"{config} lists no [power] sources")
    for rail, points in sources.items():
        if not points or any(len(point) != 3 for point in points):
            raise Failure(f"{config} has no feed points or a malformed one for {rail}")
    return sources


def check_run(run, level):
    for part in ("report.json", "layout/final.odb", "power/instances.tsv"):
        if not (run / part).is_file():
            raise Failure(f"{run / part} is missing, so {run} is no finished sign-off run of {level} with power")
    try:
        name = json.loads((run / "report.json").read_text()).get("top")
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {run / 'report.json'}: {error}")
    if name != level:
        raise Failure(f"{run} is a sign-off run of {name}, not of {level}")


def compare_layout(run, level, build):
    built = build / level / "final.def"
    exported = run / "layout/final.def"
    if built.is_file() and exported.is_file() and not filecmp.cmp(built, exported, shallow=False):
        print(f"ir rails: note: {exported} differs from {built}, so {run} describes another layout")


def solve(level, run, sources, out, args, extra):
    level_dir = out / level
    level_dir.mkdir(parents=True, exist_ok=True)
    source_file = level_dir / "sources.txt"
    source_file.write_text(
        "".join(f"{rail} {layer} {x} {y}\n" for rail, points in sources.items() for layer, x, y in points)
    )
    environment = dict(
        os.environ,
        IR_LEVEL=level,
        IR_ODB=str(run / "layout/final.odb"),
        IR_POWER=str(run / "power/instances.tsv"),
        IR_SOURCES=str(source_file),
        IR_SCALE=str(args.scale),
        IR_VOLTAGE=str(args.voltage),
        IR_THREADS=str(args.threads),
        IR_OUT=str(level_dir),
        **extra,
    )
    log = level_dir / "openroad.log"
    print(f"ir rails: solving {level} from {run}, log in {log}", flush=True)
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(SCRIPT)]
    with open(log, "w") as file:
        status = subprocess.run(command, env=environment, stdout=file, stderr=subprocess.STDOUT).returncode
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith(f"ir {level}: "):
            print(line)
    failed = [line for line in lines if line.startswith(f"ir {level}: FAIL")]
    if failed:
        raise Failure(failed[0].split("FAIL, ", 1)[-1])
    if status != 0:
        raise Failure(f"openroad stopped with exit {status} on {level}, see {log}")
    if f"ir {level}: done" not in lines:
        raise Failure(f"openroad did not finish {level}, see {log}")

    results = {}
    for line in lines:
        if not line.startswith("ir rail "):
            continue
        match = RAIL_LINE.match(line)
        if not match or match.group(1) != level:
            raise Failure(f"unparsed line in {log}: {line}")
        rail = match.group(2)
        worst, average, power = (float(match.group(index)) for index in (3, 4, 5))
        if rail in results:
            raise Failure(f"{rail} solved twice on {level}")
        results[rail] = {
            "worst_v": worst,
            "average_v": average,
            "power_w": power,
            "sinks": int(match.group(6)),
            "at": (match.group(7), float(match.group(8)), float(match.group(9))),
        }
    for rail in sources:
        if rail not in results:
            raise Failure(f"the solver reported no drop for {rail} on {level}")
        if results[rail]["power_w"] <= 0:
            raise Failure(f"{rail} on {level} carries no current")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top-run", type=Path, required=True)
    parser.add_argument("--partition-run", type=Path, required=True)
    parser.add_argument("--top-config", type=Path, required=True)
    parser.add_argument("--partition-config", type=Path, required=True)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--voltage", type=float, default=1.2)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--model", choices=("feeds", "pins"), default="feeds")
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    started = time.time()
    args.out.mkdir(parents=True, exist_ok=True)
    summary = []
    try:
        check_run(args.partition_run, args.partition)
        check_run(args.top_run, args.top)
        compare_layout(args.partition_run, args.partition, args.build)
        compare_layout(args.top_run, args.top, args.build)
        partition_sources = feed_points(args.partition_config)
        top_sources = feed_points(args.top_config)

        feeds = args.out / args.partition / "feeds.txt"
        partition = solve(args.partition, args.partition_run, partition_sources, args.out, args,
                          {"IR_FEEDS_OUT": str(feeds)})
        top = solve(args.top, args.top_run, top_sources, args.out, args,
                    {"IR_MACRO": args.partition, "IR_MACRO_FEEDS": str(feeds), "IR_PARTITION_MODEL": args.model})

        # Add the levels on each rail that the top feeds
        limit_v = args.limit_pct / 100 * args.voltage
        over = []
        for rail in top_sources:
            inner = partition[rail]["worst_v"] if rail in partition else 0.0
            outer = top[rail]["worst_v"]
            total = inner + outer
            state = "PASS" if total <= limit_v else "FAIL"
            if state == "FAIL":
                over.append(f"{rail} {100 * total / args.voltage:.2f}%")
            location = top[rail]["at"]
            inner_text = (f"{args.partition} {1e3 * inner:.2f} mV ({100 * inner / args.voltage:.3f}%)"
                          if rail in partition else f"{args.partition} none")
            line = (f"ir rail {rail}: {inner_text}, {args.top} {1e3 * outer:.2f} mV "
                    f"({100 * outer / args.voltage:.3f}%), sum {1e3 * total:.2f} mV "
                    f"({100 * total / args.voltage:.3f}%) at {args.scale:g} times the workload, "
                    f"limit {args.limit_pct:g}%; {1e3 * total / args.scale:.2f} mV "
                    f"({100 * total / args.scale / args.voltage:.3f}%) at 1.0 times; "
                    f"worst load of {args.top} {location[0]} ({location[1]:.2f}, {location[2]:.2f}): {state}")
            summary.append(line)
            print(line)
        for rail in partition:
            if rail not in top_sources:
                raise Failure(f"{rail} of {args.partition} is not fed by {args.top}")
        verdict = "ir rails: PASS" if not over else f"ir rails: FAIL, {' and '.join(over)} over {args.limit_pct:g}%"
        status = 0 if not over else 1
        results = {"partition": partition, "top": top}
    except Failure as failure:
        verdict = f"ir rails: FAIL, {failure}"
        status = 1
        results = {}

    summary.append(verdict)
    print(f"ir rails: {time.time() - started:.0f} s")
    print(verdict)
    (args.out / "ir_rails.txt").write_text("\n".join(summary) + "\n")
    (args.out / "ir_rails.json").write_text(json.dumps(
        {"scale": args.scale, "voltage": args.voltage, "model": args.model,
         "top_run": str(args.top_run), "partition_run": str(args.partition_run),
         "levels": results, "verdict": verdict}, indent=2) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
