#!/usr/bin/env python3
# RTL with a wrong clock gate enable

import argparse
import os
import re
import shutil
import sys

GATE = "l0tp_clock_gate"
LEVELS = ("partition", "top")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Copy an RTL tree and invert the enable of its first clock gate.")
    parser.add_argument("--rtl", required=True, help="RTL tree to copy")
    parser.add_argument("--out", required=True, help="folder of the copy, replaced if it exists")
    return parser.parse_args()


def first_gate(root):
    """Level, file and enable connection of the first gate instance"""
    instance = re.compile(r"^\s*" + GATE + r"\s+(\w+)\s*\((.*?)\);", re.M | re.S)
    for level in LEVELS:
        folder = os.path.join(root, level)
        for name in sorted(os.listdir(folder)):
            if not name.endswith(".sv"):
                continue
            path = os.path.join(folder, name)
            with open(path) as file:
                text = file.read()
            for match in instance.finditer(text):
                enable = re.search(r"\.enable\s*\(([^()]*(?:\([^()]*\)[^()]*)*)\)", match.group(2))
                if enable:
                    start = match.start(2) + enable.start(1)
                    end = match.start(2) + enable.end(1)
                    return level, path, match.group(1), start, end
    return None


def main():
    arguments = parse_arguments()

    # Copy the tree
    if os.path.exists(arguments.out):
        shutil.rmtree(arguments.out)
    shutil.copytree(arguments.rtl, arguments.out)
    print(f"make_bad_clock_gate: copied {arguments.rtl} to {arguments.out}")

    # Find a gate
    found = first_gate(arguments.out)
    if found is None:
        print(f"make_bad_clock_gate: FAIL, no {GATE} instance with an enable in {arguments.rtl}")
        return 1
    level, path, name, start, end = found

    # Invert its enable
    with open(path) as file:
        text = file.read()
    enable = text[start:end].strip()
    text = text[:start] + f"!({enable})" + text[end:]
    with open(path, "w") as file:
        file.write(text)
    print(f"make_bad_clock_gate: enable of {name} in {os.path.relpath(path, arguments.out)} "
          f"changed from {enable} to !({enable})")
    print(f"level: {level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
