#!/usr/bin/env python3
# eqcheck job of one level

import argparse
import os
import re
import subprocess
import sys
import time

# Findings of gatesyn ref that call for golden_x: dont_care
UNDEFINED_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}

EXIT_MEANINGS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "netlist refused",
    4: "job, library or reference refused",
    5: "the checker could not run",
}

PROGRESS_PERIOD_S = 60


def parse_arguments():
    parser = argparse.ArgumentParser(description="Prove a netlist against the reference of its RTL with eqcheck.")
    parser.add_argument("folder", help="run folder; the reference and stages lie in its in/ folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="input held during the proof, NAME=VALUE")
    parser.add_argument("--remove-port", action="append", default=[], help="output left out of the netlist's copy")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    parser.add_argument("--checker", default="eqcheck")
    parser.add_argument("--race-hold", action="store_true",
                        help="take a clear or preset that ends at a clock edge as settled at that edge")
    parser.add_argument("--clock-gates-as-enables", action="store_true",
                        help="let a library clock gate of either design stand for a load enable")
    return parser.parse_args()


def fail(top, message):
    print(f"equivalence {top}: FAIL, {message}")
    sys.exit(1)


def copy_without_ports(source, target, top, ports):
    with open(source) as file:
        text = file.read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"no module {top} in {source}")
    end = text.find("endmodule", header.end())
    if end < 0:
        raise ValueError(f"module {top} in {source} has no end")

    # Drop each port from the header and keep its net as a wire, so that the
    # cells and assignments on it still read
    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():end]
    for port in ports:
        if port not in names:
            raise ValueError(f"{top} in {source} has no port {port}")
        names.remove(port)
        body, count = re.subn(r"\boutput\s+((?:\[\d+:\d+\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"wire \1" + port + ";", body, count=1)
        if count != 1:
            raise ValueError(f"no output declaration of {port} in {source}")

    new_header = f"module {top} (" + ",\n    ".join(names) + ");"
    with open(target, "w") as file:
        file.write(text[:header.start()] + new_header + body + text[end:])


def quoted(values):
    return "[" + ", ".join(f"'{value}'" for value in values) + "]"


def write_job(folder, arguments, golden_x):
    libs = [os.path.realpath(lib) for lib in arguments.lib]
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clock)}",
    ]

    # The guard against glitches on clocks and resets takes one clock, so it
    # is off with several and the crossings are left to the sign-off
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")
    if arguments.clock_gates_as_enables:
        lines.append("clock_gates: as_enables")
    if arguments.race_hold:
        lines.append("race: hold")
    if arguments.hold:
        held = ", ".join(f"{name}: {value}" for name, value in (hold.split("=", 1) for hold in arguments.hold))
        lines.append(f"constants: {{{held}}}")
    if os.path.isdir(os.path.join(folder, "in", "stages")):
        lines.append("hints: ['in/stages']")
    lines += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as file:
        file.write("\n".join(lines) + "\n")


def undefined_findings(folder):
    path = os.path.join(folder, "in", "ref.findings")
    if not os.path.isfile(path):
        return []
    with open(path) as file:
        return [line.strip() for line in file if line.split(" ", 1)[0] in UNDEFINED_FINDINGS]


def main():
    arguments = parse_arguments()
    top = arguments.top

    # The checker refuses paths through links and inputs in its own folder,
    # so it runs in the real folder with every input one folder below
    folder = os.path.realpath(arguments.folder)
    for name in ("ref.v", "ref.v.boxes"):
        if not os.path.isfile(os.path.join(folder, "in", name)):
            fail(top, f"no reference {os.path.join(folder, 'in', name)}")
    if not os.path.isfile(arguments.netlist):
        fail(top, f"no netlist {arguments.netlist}")

    # Copy the netlist without the outputs that the reference leaves out
    try:
        copy_without_ports(arguments.netlist, os.path.join(folder, "in", "net.v"), top, arguments.remove_port)
    except ValueError as error:
        fail(top, str(error))
    print(f"equivalence {top}: netlist {arguments.netlist}"
          + (f" without {', '.join(arguments.remove_port)}" if arguments.remove_port else ""))

    # Let an x of the RTL take any value where the reference holds one
    findings = undefined_findings(folder)
    golden_x = "dont_care" if findings else "free"
    for finding in findings:
        print(f"equivalence {top}: reference finding '{finding}', so golden_x is dont_care")
    write_job(folder, arguments, golden_x)
    print(f"equivalence {top}: job {os.path.join(folder, 'job.yaml')}")

    # Run the checker, with a line of progress each minute
    started = time.monotonic()
    with open(os.path.join(folder, "eqcheck.out"), "w") as output:
        process = subprocess.Popen([arguments.checker, "--config", "job.yaml"], cwd=folder,
                                   stdout=output, stderr=subprocess.STDOUT)
        while True:
            try:
                status = process.wait(timeout=PROGRESS_PERIOD_S)
                break
            except subprocess.TimeoutExpired:
                print(f"equivalence {top}: running, {time.monotonic() - started:.0f} s")
    elapsed = time.monotonic() - started

    verdict = ""
    with open(os.path.join(folder, "eqcheck.out")) as output:
        for line in output:
            if "Verdict:" in line:
                verdict = line.split("Verdict:", 1)[1].strip()
    if verdict:
        print(f"equivalence {top}: {verdict}")

    # Pass on exit 0 alone, since a real fault can also end without an answer
    meaning = EXIT_MEANINGS.get(status, "unknown exit")
    if status == 0:
        print(f"equivalence {top}: PASS, {meaning} in {elapsed:.0f} s")
        return 0
    print(f"equivalence {top}: FAIL, exit {status} ({meaning}) after {elapsed:.0f} s, "
          f"log in {os.path.join(folder, 'eqcheck.log')}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
