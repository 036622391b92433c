#!/usr/bin/env python3
# Bad input of the ECO 2 mutant run: a bench that judges no valid

import argparse
import shutil
import sys
from pathlib import Path

# Exact rule and safety check of every cycle
JUDGEMENTS = """    judge_valid(cycle, primitive_valid);
    check_valid_safety();
"""

# Valid edges against the edges the rule makes due
EDGE_CHECK = """    if (valid_falls != falls_due || valid_rises != rises_due)
      fail("primitive_valid edges do not match the request and power_off_ack edges");
"""


def main():
    parser = argparse.ArgumentParser(description="Copy the twice-patched bench with its judgements of primitive_valid left out.")
    parser.add_argument("--tb", required=True, type=Path, help="testbench folder to copy")
    parser.add_argument("--out", required=True, type=Path, help="folder for the changed copy")
    args = parser.parse_args()

    if args.out.exists():
        shutil.rmtree(args.out)
    shutil.copytree(args.tb, args.out)
    print(f"copied {args.tb} to {args.out}")

    # check the text of both changes before writing either
    bench = args.out / "l0tp_tb.sv"
    text = bench.read_text()
    for name, block in (("valid judgements of check_valid", JUDGEMENTS), ("valid edge check of finish_run", EDGE_CHECK)):
        if text.count(block) != 1:
            sys.exit(f"{bench}: {name} not found exactly once")

    # drop both
    text = text.replace(JUDGEMENTS, "").replace(EDGE_CHECK, "")
    bench.write_text(text)
    print(f"{bench}: primitive_valid no longer judged")


if __name__ == "__main__":
    main()
