#!/usr/bin/env python3
# Mutated RTL for the fault harness runs

import argparse
import re
import shutil
import sys
from pathlib import Path

# Folder, file under rtl/, pattern, replacement, change
MUTANTS = [
    (
        "mutant_march",
        "common/l0tp_march.sv",
        r"(end else if \()start(\) begin\n\s*check <= '0;\n\s*fail <= 1'b0;)",
        r"\g<1>1'b0\g<2>",
        "March start stuck at 0 in the fail flag's clear",
    ),
    (
        "mutant_timestamp",
        "top/l0tp_timestamp.sv",
        r"timestamp <= timestamp \+ 1'b1;",
        "timestamp <= (timestamp + 1'b1) & ~(TIMESTAMP_BITS'(1) << 34);",
        "timestamp bit 34 stuck at 0",
    ),
]

# Paths of the file list that name the RTL, with or without -y
RTL_ENTRY = re.compile(r"^(-y\s+)?rtl/", flags=re.M)


def mutate(rtl, folder, name, pattern, replacement, change):
    copy = folder / "rtl"
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(rtl, copy)

    # apply the change where the pattern stands exactly once
    path = copy / name
    text = path.read_text()
    found = len(re.findall(pattern, text))
    if found != 1:
        sys.exit(f"make_fault_mutants: {folder.name}: pattern found {found} times in rtl/{name}, expected once")
    path.write_text(re.sub(pattern, replacement, text))
    print(f"make_fault_mutants: {folder.name}: {change} in rtl/{name}")
    return copy


def redirect(file_list, copy, out):
    text = file_list.read_text()
    moved, count = RTL_ENTRY.subn(lambda match: (match.group(1) or "") + f"{copy}/", text)
    if count == 0:
        sys.exit(f"make_fault_mutants: no RTL entry in {file_list}")
    out.write_text(moved)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, default=Path("rtl"))
    parser.add_argument("--file-list", type=Path, default=Path("tb/bench.f"))
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    for folder, name, pattern, replacement, change in MUTANTS:
        folder = args.out / folder
        copy = mutate(args.rtl, folder, name, pattern, replacement, change)
        redirect(args.file_list, copy, folder / "bench.f")


if __name__ == "__main__":
    main()
