#!/usr/bin/env python3
# Bad model of the ECO 2 bench: the release 1.2 rule of primitive_valid

import argparse
import shutil
import sys
from pathlib import Path

# Hold-off term, 0 from 25 cycles after a request or from a core reset to
# 28 cycles after power_off_ack falls
HOLD_TERM = """    if (power.held_in(m))
      return 0;
"""


def main():
    parser = argparse.ArgumentParser(description="Copy the twice-patched bench with the hold-off left out of its valid rule.")
    parser.add_argument("--tb", required=True, type=Path, help="testbench folder to copy")
    parser.add_argument("--out", required=True, type=Path, help="folder for the changed copy")
    args = parser.parse_args()

    if args.out.exists():
        shutil.rmtree(args.out)
    shutil.copytree(args.tb, args.out)
    print(f"copied {args.tb} to {args.out}")

    # drop the hold term, leaving only the clamped lanes and the timestamp
    bench = args.out / "l0tp_tb.sv"
    text = bench.read_text()
    if text.count(HOLD_TERM) != 1:
        sys.exit(f"{bench}: hold term of valid_expected not found exactly once")
    bench.write_text(text.replace(HOLD_TERM, ""))
    print(f"{bench}: valid_expected follows the release 1.2 rule")


if __name__ == "__main__":
    main()
