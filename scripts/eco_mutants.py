#!/usr/bin/env python3
# Mutants of the primitive valid gate

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

GATE = "top/l0tp_primitive_gate.sv"
SECTORS = "top/l0tp_sectors.sv"
TOP = "top/l0tp.sv"

TESTS = ["workload", "accepts", "window_length", "power_off", "power_cycle", "amplitudes", "baseline_step",
         "full_rate", "resets", "registers", "bist", "reset_while_off"]

# Runs that see a power cycle, core resets with scan mode after one, and a
# core reset while off come first, so that most mutants fall in the first two
FIRST = ["power_cycle", "resets", "reset_while_off", "power_off"]


def run_order(tests):
    return FIRST + [t for t in tests if t not in FIRST]

PLUSARGS = ["+seed=1", "+period_ns=6.4516"]
RUN_TIMEOUT = 120
BUILD_TIMEOUT = 1800

# Lines of the new logic that the mutants change
SHIFT = "      lanes_open <= {lanes_open[LANE_DELAY-2:0], &clamp_enable};\n"
GATE_VALID = "      primitive_valid <= running_next && lanes_open[LANE_DELAY-1];\n"
NEXT = "  assign primitive_valid_next = primitive_valid || timestamp == TIMESTAMP_BITS'(PRIMITIVE_LATENCY - 1);\n"
SECTORS_VALID = "      primitive_valid <= primitive_valid_next;\n"
LANES_BLOCK = """  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_open <= '0;
    end else begin
      lanes_open <= {lanes_open[LANE_DELAY-2:0], &clamp_enable};
    end
  end
"""
VALID_BLOCK = """  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primitive_valid <= 1'b0;
    end else begin
      primitive_valid <= running_next && lanes_open[LANE_DELAY-1];
    end
  end
"""

# Reasons why a mutant cannot be told from the design at the ports
SAME_CLAMPS = ("the sequencer opens and closes the four clamps together, and scan_mode forces all four, "
               "so the four enables are always equal")
FLUSHED = ("running_next stays 0 for 23 cycles after the core reset ends, and the delay line holds only "
           "the clamp state of the last five cycles, so its reset value never meets running_next at 1")

# id, file, [(old text, new text)], change, equivalence reason or None
MUTANTS = []


def mutant(ident, path, edits, what, equivalent=None, change=1):
    MUTANTS.append({"id": ident, "file": path, "edits": edits, "what": what, "equivalent": equivalent,
                    "change": change})


# delay line length and tap
mutant("G01", GATE, [("LANE_DELAY = 5;", "LANE_DELAY = 4;")], "delay one stage short")
mutant("G02", GATE, [("LANE_DELAY = 5;", "LANE_DELAY = 6;")], "delay one stage long")
mutant("G03", GATE, [(GATE_VALID, GATE_VALID.replace("lanes_open[LANE_DELAY-1]", "lanes_open[LANE_DELAY-2]"))],
       "tap one stage early")
mutant("G04", GATE, [(SHIFT, "      lanes_open <= {&clamp_enable, lanes_open[LANE_DELAY-1:1]};\n")],
       "delay line shifted the wrong way")

# clamp condition
mutant("G05", GATE, [(SHIFT, SHIFT.replace("&clamp_enable", "|clamp_enable"))], "AND of the clamp enables as OR",
       SAME_CLAMPS)
mutant("G06", GATE, [(SHIFT, SHIFT.replace("&clamp_enable", "^clamp_enable"))], "AND of the clamp enables as XOR")
mutant("G07", GATE, [(SHIFT, SHIFT.replace("&clamp_enable", "~&clamp_enable"))], "clamp condition inverted")
mutant("G08", GATE, [(SHIFT, SHIFT.replace("&clamp_enable", "1'b1"))], "clamp condition stuck at 1")
mutant("G09", GATE, [(SHIFT, SHIFT.replace("&clamp_enable", "1'b0"))], "clamp condition stuck at 0")
for p in range(4):
    mutant(f"G{10 + p}", GATE, [(SHIFT, SHIFT.replace("&clamp_enable", f"&(clamp_enable & ~4'b{1 << p:04b})"))],
           f"clamp enable {p} stuck at 0")
mutant("G14", GATE, [(SHIFT, SHIFT.replace("&clamp_enable", "&(clamp_enable | 4'b0001)"))],
       "clamp enable 0 stuck at 1 (1 to 3 alike)", SAME_CLAMPS)
mutant("G15", GATE, [(SHIFT, SHIFT.replace("&clamp_enable", "&(clamp_enable ^ 4'b0001)"))],
       "clamp enable 0 inverted (1 to 3 alike)")

# delay line register bits
for bit in range(5):
    mask = f"5'b{1 << bit:05b}"
    base = 16 + 3 * bit
    mutant(f"G{base}", GATE, [(SHIFT, SHIFT.replace(";\n", f" ^ {mask};\n"))], f"lanes_open[{bit}] inverted")
    mutant(f"G{base + 1}", GATE, [(SHIFT, SHIFT.replace(";\n", f" & ~{mask};\n"))], f"lanes_open[{bit}] stuck at 0")
    mutant(f"G{base + 2}", GATE, [(SHIFT, SHIFT.replace(";\n", f" | {mask};\n"))], f"lanes_open[{bit}] stuck at 1")

# delay line reset
mutant("G31", GATE, [("      lanes_open <= '0;\n", "      lanes_open <= '1;\n")], "lanes_open reset to ones", FLUSHED)
mutant("G32", GATE, [("      lanes_open <= '0;\n", "")], "lanes_open holds through the reset", FLUSHED)
mutant("G33", GATE, [(LANES_BLOCK, "  always_ff @(posedge clk) begin\n" + SHIFT.replace("      ", "    ", 1) + "  end\n")],
       "lanes_open without reset", FLUSHED)

# output register
mutant("G34", GATE, [("      primitive_valid <= 1'b0;\n", "      primitive_valid <= 1'b1;\n")], "valid reset to 1")
mutant("G35", GATE, [("      primitive_valid <= 1'b0;\n", "")], "valid holds through the reset")
mutant("G36", GATE, [(VALID_BLOCK, "  always_ff @(posedge clk) begin\n" + GATE_VALID.replace("      ", "    ", 1) + "  end\n")],
       "valid without reset")
mutant("G37", GATE, [(GATE_VALID, GATE_VALID.replace("&&", "||"))], "AND of running and open as OR")
mutant("G38", GATE, [(GATE_VALID, "      primitive_valid <= lanes_open[LANE_DELAY-1];\n")], "running term left out")
mutant("G39", GATE, [(GATE_VALID, "      primitive_valid <= running_next;\n")], "clamp term left out")
mutant("G40", GATE, [(GATE_VALID, GATE_VALID.replace("running_next", "!running_next"))], "running term inverted")
mutant("G41", GATE, [(GATE_VALID, GATE_VALID.replace("running_next && lanes_open[LANE_DELAY-1]",
                                                     "!(running_next && lanes_open[LANE_DELAY-1])"))],
       "valid register inverted")
mutant("G42", GATE, [(GATE_VALID, "      primitive_valid <= 1'b0;\n")], "valid register stuck at 0")
mutant("G43", GATE, [(GATE_VALID, "      primitive_valid <= 1'b1;\n")], "valid register stuck at 1")

# running flag in the sectors
mutant("S01", SECTORS, [(NEXT, NEXT.replace("||", "&&"))], "OR of the running terms as AND")
mutant("S02", SECTORS, [(NEXT, NEXT.replace("==", "!="))], "timestamp compare inverted")
mutant("S03", SECTORS, [(NEXT, NEXT.replace("PRIMITIVE_LATENCY - 1", "PRIMITIVE_LATENCY - 2"))],
       "running one cycle early")
mutant("S04", SECTORS, [(NEXT, NEXT.replace("PRIMITIVE_LATENCY - 1", "PRIMITIVE_LATENCY"))],
       "running one cycle late")
mutant("S05", SECTORS, [(NEXT, NEXT.replace("primitive_valid || ", ""))], "running hold term left out")
mutant("S06", SECTORS, [(NEXT, "  assign primitive_valid_next = primitive_valid;\n")], "timestamp term left out")
mutant("S07", SECTORS, [(NEXT, "  assign primitive_valid_next = 1'b0;\n")], "running_next stuck at 0")
mutant("S08", SECTORS, [(NEXT, "  assign primitive_valid_next = 1'b1;\n")], "running_next stuck at 1")
mutant("S09", SECTORS, [(SECTORS_VALID, "      primitive_valid <= !primitive_valid_next;\n")],
       "running register inverted")
mutant("S10", SECTORS, [(SECTORS_VALID, "      primitive_valid <= 1'b0;\n")], "running register stuck at 0")
mutant("S11", SECTORS, [(SECTORS_VALID, "      primitive_valid <= 1'b1;\n")], "running register stuck at 1")
mutant("S12", SECTORS, [("      primitive_timestamp <= '0;\n      primitive_valid <= 1'b0;\n",
                         "      primitive_timestamp <= '0;\n")], "running register holds through the reset")

# connections in the top
mutant("T01", TOP, [(".clamp_enable    (clamp_enable),", ".clamp_enable    (clamp_open),")],
       "gate takes the sequencer's clamp_open")
mutant("T02", TOP, [(".clamp_enable    (clamp_enable),", ".clamp_enable    ({PARTITIONS{1'b1}}),")],
       "gate clamp input tied open")
mutant("T03", TOP, [(".running_next    (primitive_running_next),", ".running_next    (primitive_running),")],
       "gate takes the registered running flag")
mutant("T04", TOP, [(".running_next    (primitive_running_next),", ".running_next    (1'b0),")],
       "gate running input tied to 0")
mutant("T05", TOP, [("    .rst_n           (core_rst_n),\n    .clamp_enable",
                     "    .rst_n           (1'b1),\n    .clamp_enable")], "gate never reset")
mutant("T06", TOP, [("    .rst_n           (core_rst_n),\n    .clamp_enable",
                     "    .rst_n           (rst_n),\n    .clamp_enable")], "gate on the unsynchronized reset")
mutant("T07", TOP, [("    .primitive_valid     (primitive_running),", "    .primitive_valid     (primitive_valid),"),
                    ("    .primitive_valid (primitive_valid)\n", "    .primitive_valid ()\n")],
       "gate bypassed, sectors drive the port")

# Lines of the ECO 2 logic, the hold-off around hit_mask
COUNT_FALL = "  assign count_fall = holdoff_count[4] && holdoff_count[2];\n"
COUNT_RISE = "  assign count_rise = &holdoff_count;\n"
WAIT_IF = "      if (hit_mask != lanes_complete) begin\n"
WAIT_LOAD = "        holdoff_count <= {2'b00, !lanes_complete, 2'b00};\n"
COUNT_NEXT = "        holdoff_count <= holdoff_count + 1'b1;\n"
MASKED_IF = "      if (hit_mask) begin\n        lanes_complete <= lanes_complete && !count_fall;\n"
KEEP = "        lanes_complete <= lanes_complete && !count_fall;\n"
SET = "        lanes_complete <= lanes_complete || count_rise;\n"
HOLDOFF_RESET = "      holdoff_count <= '0;\n      lanes_complete <= 1'b0;\n"
HOLDOFF_BLOCK = """  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff_count <= '0;
      lanes_complete <= 1'b0;
    end else begin
"""
HOLDOFF_VALID = "      primitive_valid <= running_next && lanes_open[LANE_DELAY-1] && lanes_complete;\n"
GATE_HIT_MASK = "    .hit_mask        (hit_mask),\n"

COUNT_UNREAD = ("the core reset sets hit_mask and clears the flag, so the count loads 4 on the first edge after "
                "the reset ends and its reset value is never read")
FLAG_CLEARED = ("hit_mask is set from the core reset, so a flag left at 1 by the reset clears on the edge that ends "
                "the 21st cycle after the reset ends, while running_next stays 0 for 23 cycles after it")
NO_RESET = ("hit_mask is set from the core reset and the clock runs through it, so the flag clears within 21 "
            "cycles of the reset's start and the count then waits at 4, while running_next stays 0 for 23 "
            "cycles after the reset ends and the output register has its own reset")
SAME_EDGES = ("the sequencer clears accept_enable on every edge that sets hit_mask and sets it on every edge that "
              "clears it, and both reset to the opposite values, so the two are always complements")


def mutant2(ident, path, edits, what, equivalent=None):
    mutant(ident, path, edits, what, equivalent, change=2)


# count that ends the wait after the request
mutant2("H01", GATE, [(COUNT_FALL, COUNT_FALL.replace("holdoff_count[2]", "holdoff_count[3]"))],
        "flag clears at a count of 24, valid falls 4 cycles late")
mutant2("H02", GATE, [(COUNT_FALL, COUNT_FALL.replace("holdoff_count[2]", "holdoff_count[1]"))],
        "flag clears at a count of 18, valid falls 2 cycles early")
mutant2("H03", GATE, [(COUNT_FALL, "  assign count_fall = holdoff_count[4];\n")],
        "flag clears at a count of 16")
mutant2("H04", GATE, [(COUNT_FALL, COUNT_FALL.replace("holdoff_count[4]", "holdoff_count[3]"))],
        "flag clears at a count of 12")
mutant2("H05", GATE, [(COUNT_FALL, COUNT_FALL.replace("&&", "||"))], "AND of the fall bits as OR")

# count that ends the hold-off after the clamps open
mutant2("H06", GATE, [(COUNT_RISE, "  assign count_rise = holdoff_count == 5'd30;\n")],
        "flag sets at a count of 30, valid rises one cycle early")
mutant2("H07", GATE, [(COUNT_RISE, "  assign count_rise = &holdoff_count[3:0];\n")],
        "flag sets at a count of 15")
mutant2("H08", GATE, [(COUNT_RISE, "  assign count_rise = &holdoff_count[4:1];\n")],
        "flag sets at a count of 30 by its top bits")
mutant2("H09", GATE, [(COUNT_RISE, "  assign count_rise = |holdoff_count;\n")], "AND of the count as OR")

# wait values and condition
mutant2("H10", GATE, [(WAIT_LOAD, WAIT_LOAD.replace("!lanes_complete", "lanes_complete"))],
        "wait value of bit 2 inverted")
mutant2("H11", GATE, [(WAIT_LOAD, "        holdoff_count <= 5'd4;\n")], "count waits at 4 while running too")
mutant2("H12", GATE, [(WAIT_LOAD, "        holdoff_count <= '0;\n")], "count waits at 0 while masked too")
mutant2("H13", GATE, [(WAIT_LOAD, "        holdoff_count <= {2'b00, !lanes_complete, 1'b0, !lanes_complete};\n")],
        "count waits at 5 while masked, valid rises one cycle early")
mutant2("H14", GATE, [(WAIT_LOAD, "        holdoff_count <= {2'b00, !lanes_complete, 1'b1, !lanes_complete};\n")],
        "count waits at 7 while masked")
mutant2("H15", GATE, [(WAIT_IF, WAIT_IF.replace("!=", "=="))], "wait condition inverted")
mutant2("H16", GATE, [(WAIT_IF, "      if (hit_mask) begin\n")], "count waits whenever hit_mask is set")
mutant2("H17", GATE, [(WAIT_IF, "      if (lanes_complete) begin\n")], "count waits whenever the flag is set")
mutant2("H18", GATE, [(WAIT_IF, "      if (1'b0) begin\n")], "count never waits")

# count
mutant2("H19", GATE, [(COUNT_NEXT, COUNT_NEXT.replace("1'b1", "5'd2"))], "count steps by 2")
mutant2("H20", GATE, [(COUNT_NEXT, COUNT_NEXT.replace("+", "-"))], "count down")
mutant2("H21", GATE, [(COUNT_NEXT, "        holdoff_count <= holdoff_count;\n")], "count holds")
for bit in range(5):
    mask = f"5'b{1 << bit:05b}"
    mutant2(f"H{22 + 2 * bit}", GATE, [(COUNT_NEXT, COUNT_NEXT.replace(";\n", f" & ~{mask};\n"))],
            f"count bit {bit} stuck at 0")
    mutant2(f"H{23 + 2 * bit}", GATE, [(COUNT_NEXT, COUNT_NEXT.replace(";\n", f" | {mask};\n"))],
            f"count bit {bit} stuck at 1")

# flag
mutant2("H32", GATE, [(KEEP, "        lanes_complete <= !count_fall;\n")], "flag set while masked below the count")
mutant2("H33", GATE, [(KEEP, "        lanes_complete <= lanes_complete;\n")], "flag never clears")
mutant2("H34", GATE, [(KEEP, "        lanes_complete <= lanes_complete && count_fall;\n")],
        "flag clears unless the count shows 20")
mutant2("H35", GATE, [(SET, "        lanes_complete <= count_rise;\n")], "flag holds only at a count of 31")
mutant2("H36", GATE, [(SET, "        lanes_complete <= 1'b1;\n")], "flag sets as the clamps open")
mutant2("H37", GATE, [(SET, SET.replace("count_rise", "count_fall"))], "flag sets at the fall count")
mutant2("H38", GATE, [(MASKED_IF, MASKED_IF.replace("(hit_mask)", "(!hit_mask)"))], "flag's hit_mask branch inverted")

# reset of the count and flag
mutant2("H39", GATE, [(HOLDOFF_RESET, HOLDOFF_RESET.replace("holdoff_count <= '0;", "holdoff_count <= '1;"))],
        "count reset to ones", COUNT_UNREAD)
mutant2("H40", GATE, [(HOLDOFF_RESET, HOLDOFF_RESET.replace("lanes_complete <= 1'b0;", "lanes_complete <= 1'b1;"))],
        "flag reset to 1", FLAG_CLEARED)
mutant2("H41", GATE, [(HOLDOFF_BLOCK, "  always_ff @(posedge clk) begin\n    if (1'b0) begin\n"
                                       "      holdoff_count <= '0;\n      lanes_complete <= 1'b0;\n"
                                       "    end else begin\n")],
        "count and flag without reset", NO_RESET)

# output register
mutant2("H42", GATE, [(HOLDOFF_VALID, HOLDOFF_VALID.replace(" && lanes_complete", ""))], "flag left out of valid")
mutant2("H43", GATE, [(HOLDOFF_VALID, HOLDOFF_VALID.replace("lanes_complete", "!lanes_complete"))], "flag inverted")
mutant2("H44", GATE, [(HOLDOFF_VALID, HOLDOFF_VALID.replace("&& lanes_complete", "|| lanes_complete"))],
        "AND with the flag as OR")

# connection in the top
mutant2("T08", TOP, [(GATE_HIT_MASK, "    .hit_mask        (1'b0),\n")], "gate hit_mask tied to 0")
mutant2("T09", TOP, [(GATE_HIT_MASK, "    .hit_mask        (~clamp_enable[0]),\n")],
        "gate takes the clamps instead of hit_mask")
mutant2("T10", TOP, [(GATE_HIT_MASK, "    .hit_mask        (!accept_enable),\n")],
        "gate takes the inverted accept enable", SAME_EDGES)

print_lock = threading.Lock()


def say(text):
    with print_lock:
        print(text, flush=True)


def build(root, jobs, log):
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(jobs), "--top-module", "l0tp_tb",
               "-CFLAGS", "-O0", "-f", "tb/bench.f", "-Mdir", "obj", "-o", "l0tp_tb"]
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, cwd=root, stdout=out, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT)
        except subprocess.TimeoutExpired:
            return False
    return result.returncode == 0 and (root / "obj" / "l0tp_tb").exists()


# Run one test and give pass, fail, hang or unparsed with the first mismatch
def run_test(root, test, log_folder):
    log = log_folder / f"{test}.log"
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            result = subprocess.run([str(root / "obj" / "l0tp_tb"), f"+test={test}"] + PLUSARGS, cwd=root,
                                    stdout=out, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace")
    first = next((line for line in text.splitlines() if line.startswith("MISMATCH")), "")
    if code is None:
        return "hang", seconds, f"no end within {RUN_TIMEOUT} s"
    passed = re.search(r"^BENCH PASS$", text, re.M) is not None
    failed = re.search(r"^BENCH FAIL$", text, re.M) is not None
    if passed and not failed and code == 0:
        return "pass", seconds, ""
    if failed and not passed:
        return "fail", seconds, first
    return "unparsed", seconds, f"exit {code}, no verdict line"


def apply_edits(rtl, entry):
    path = rtl / entry["file"]
    text = path.read_text()
    for old, new in entry["edits"]:
        if old == new:
            raise ValueError(f"{entry['id']}: edit changes nothing")
        if text.count(old) != 1:
            raise ValueError(f"{entry['id']}: text to change found {text.count(old)} times in {entry['file']}: {old.strip()!r}")
        text = text.replace(old, new)
    path.write_text(text)


def prepare(root, rtl, bench):
    if root.exists():
        shutil.rmtree(root)
    root.mkdir(parents=True)
    shutil.copytree(rtl, root / "rtl")
    (root / "tb").symlink_to(bench)


def run_mutant(entry, index, total, args):
    tag = f"[{index:2d}/{total}] {entry['id']}"
    root = args.out / entry["id"]
    result = dict(entry, verdict="error", test="", detail="", seconds=0.0)
    start = time.monotonic()
    try:
        prepare(root, args.rtl, args.tb)
        apply_edits(root / "rtl", entry)
    except (OSError, ValueError) as error:
        result["detail"] = str(error)
        say(f"{tag} not applied: {error}")
        return result
    say(f"{tag} building: {entry['what']}")
    if not build(root, 1, root / "build.log"):
        result["detail"] = f"build failed, log in {root / 'build.log'}"
        say(f"{tag} build failed")
        return result

    # Run every test on an equivalent mutant, and stop at the first failing
    # one otherwise
    result["verdict"] = "survived"
    for test in run_order(args.tests):
        verdict, seconds, detail = run_test(root, test, root)
        if verdict == "unparsed":
            result.update(verdict="error", test=test, detail=detail)
            break
        if verdict in ("fail", "hang"):
            result.update(verdict="caught", test=test, detail=detail or verdict)
            if not entry["equivalent"]:
                break
    result["seconds"] = time.monotonic() - start
    if result["verdict"] == "caught" and entry["equivalent"]:
        result["verdict"] = "error"
        result["detail"] = f"taken as equivalent but caught by {result['test']}: {result['detail']}"
    say(f"{tag} {result['verdict']}" + (f" by {result['test']}" if result["test"] else "")
        + f" after {result['seconds']:.0f} s" + (f": {result['detail']}" if result["detail"] else ""))
    if result["verdict"] in ("caught", "survived") and not args.keep:
        shutil.rmtree(root / "obj", ignore_errors=True)
    return result


def main():
    parser = argparse.ArgumentParser(description="Build and run the bench on each mutant of the primitive valid gate")
    parser.add_argument("--rtl", type=Path, required=True, help="patched RTL folder")
    parser.add_argument("--tb", type=Path, required=True, help="patched bench folder")
    parser.add_argument("--out", type=Path, required=True, help="build folder")
    parser.add_argument("--jobs", type=int, default=4, help="builds at once, 1 to 4")
    parser.add_argument("--only", default="", help="comma-separated mutant ids")
    parser.add_argument("--keep", action="store_true", help="keep every mutant's binary")
    parser.add_argument("--change", type=int, choices=(1, 2), default=1,
                        help="1 for the ECO 1 gate on the once-patched RTL, 2 for the hold-off on the twice-patched")
    args = parser.parse_args()
    args.rtl = args.rtl.resolve()
    args.tb = args.tb.resolve()
    args.out = args.out.resolve()
    args.jobs = max(1, min(4, args.jobs))

    # check the tools and inputs
    problems = []
    if shutil.which("verilator") is None:
        problems.append("verilator not found")
    pdk = os.environ.get("PDK_ROOT", "")
    if not pdk or not (Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog").is_dir():
        problems.append("PDK_ROOT does not hold the SG13G2 SRAM models")
    for path in (args.rtl / GATE, args.rtl / SECTORS, args.rtl / TOP, args.tb / "bench.f", args.tb / "l0tp_tb.sv"):
        if not path.is_file():
            problems.append(f"{path} missing")
    if problems:
        for problem in problems:
            print(f"eco_mutants: {problem}")
        print("eco_mutants: stopped before any build")
        return 2

    args.tests = TESTS
    table = [m for m in MUTANTS if m["change"] == args.change]
    selected = table
    if args.only:
        wanted = set(args.only.split(","))
        selected = [m for m in table if m["id"] in wanted]
        unknown = wanted - {m["id"] for m in table}
        if unknown:
            print(f"eco_mutants: unknown mutants {', '.join(sorted(unknown))}")
            return 2
    print(f"eco_mutants: change {args.change}, {len(selected)} of {len(table)} mutants, RTL {args.rtl}, bench {args.tb}, "
          f"{args.jobs} builds at once, output in {args.out}", flush=True)

    # check that every mutant applies before spending time on builds
    for entry in selected:
        text = (args.rtl / entry["file"]).read_text()
        for old, _ in entry["edits"]:
            if text.count(old) != 1:
                print(f"eco_mutants: {entry['id']} does not apply to {entry['file']} ({text.count(old)} matches)")
                return 2

    # build and run the design as it is
    started = time.monotonic()
    reference = args.out / "reference"
    prepare(reference, args.rtl, args.tb)
    print(f"reference: building with {args.jobs} jobs", flush=True)
    if not build(reference, args.jobs, reference / "build.log"):
        print(f"reference: build failed, log in {reference / 'build.log'}")
        print("eco_mutants: FAIL, the unmutated design does not build")
        return 1
    failures = 0
    for test in args.tests:
        verdict, seconds, detail = run_test(reference, test, reference)
        print(f"reference: {test} {verdict} in {seconds:.1f} s" + (f": {detail}" if detail else ""), flush=True)
        failures += verdict != "pass"
    if failures:
        print(f"eco_mutants: FAIL, the unmutated design fails {failures} of {len(args.tests)} runs")
        return 1

    # build and run the mutants
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_mutant, entry, i + 1, len(selected), args) for i, entry in enumerate(selected)]
        results = [f.result() for f in futures]

    # list the results
    print()
    print(f"{'id':4}  {'verdict':10}  {'run':15}  change")
    for r in results:
        verdict = r["verdict"] if not (r["equivalent"] and r["verdict"] == "survived") else "equivalent"
        print(f"{r['id']:4}  {verdict:10}  {r['test'] or '-':15}  {r['what']}")
        if r["verdict"] == "caught":
            print(f"{'':34}{r['detail']}")
        elif r["equivalent"]:
            print(f"{'':34}{r['equivalent']}")
        elif r["detail"]:
            print(f"{'':34}{r['detail']}")
    countable = [r for r in results if not r["equivalent"]]
    caught = sum(r["verdict"] == "caught" for r in countable)
    survived = [r["id"] for r in results if r["verdict"] == "survived" and not r["equivalent"]]
    equivalent = sum(r["verdict"] == "survived" for r in results if r["equivalent"])
    errors = [r["id"] for r in results if r["verdict"] == "error"]
    minutes = (time.monotonic() - started) / 60
    if survived:
        print(f"survived: {', '.join(survived)}")
    if errors:
        print(f"errors: {', '.join(errors)}")
    status = "PASS" if not survived and not errors else "FAIL"
    print(f"eco_mutants: {status}, {caught} of {len(countable)} mutants caught, {equivalent} equivalent, "
          f"{len(errors)} errors, reference passes {len(args.tests)} runs, {minutes:.1f} min")
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
