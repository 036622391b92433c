#!/usr/bin/env python3
# Bad input of the ECO 1 mutant run: a bench that judges no valid

import argparse
import pathlib
import shutil
import sys

HEADER = "  function automatic void judge_valid(longint m, logic value);\n    int expected;\n"


def main():
    parser = argparse.ArgumentParser(description="Copy the patched bench with its judgement of primitive_valid left out.")
    parser.add_argument("--tb", type=pathlib.Path, required=True, help="patched bench folder")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder for the bad copy")
    args = parser.parse_args()

    # copy the bench
    if args.out.exists():
        shutil.rmtree(args.out)
    shutil.copytree(args.tb, args.out)

    # judge no value of the valid, which leaves only the count of edges
    bench = args.out / "l0tp_tb.sv"
    text = bench.read_text()
    if text.count(HEADER) != 1:
        sys.exit(f"make_bad_eco_bench: expected one judge_valid in {bench}, found {text.count(HEADER)}")
    bench.write_text(text.replace(HEADER, HEADER + "    return;\n"))
    print(f"make_bad_eco_bench: {bench} judges no value of primitive_valid")


if __name__ == "__main__":
    main()
