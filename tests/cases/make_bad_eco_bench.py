#!/usr/bin/env python3
# Bad input of the ECO 1 mutant run: a bench that accepts any valid

import argparse
import pathlib
import shutil
import sys

HEADER = "  function automatic int valid_expected(longint m);\n"


def main():
    parser = argparse.ArgumentParser(description="Copy the patched bench with every value of primitive_valid allowed.")
    parser.add_argument("--tb", type=pathlib.Path, required=True, help="patched bench folder")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder for the bad copy")
    args = parser.parse_args()

    # copy the bench
    if args.out.exists():
        shutil.rmtree(args.out)
    shutil.copytree(args.tb, args.out)

    # allow either value in every cycle, which leaves only the count of edges
    bench = args.out / "l0tp_tb.sv"
    text = bench.read_text()
    if text.count(HEADER) != 1:
        sys.exit(f"make_bad_eco_bench: expected one valid_expected in {bench}, found {text.count(HEADER)}")
    bench.write_text(text.replace(HEADER, HEADER + "    return 2;\n"))
    print(f"make_bad_eco_bench: {bench} allows either value of primitive_valid in every cycle")


if __name__ == "__main__":
    main()
