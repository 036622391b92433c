#!/usr/bin/env python3
# Bad routed level for the route check

import argparse
import os


def strip_first_route(source, target):
    # Drop the wires of the first routed net, keeping its pins
    state = "before"
    name = None
    with open(source) as infile, open(target, "w") as outfile:
        for line in infile:
            text = line.strip()
            if state == "before" and text.startswith("NETS "):
                state = "nets"
            elif state == "nets" and text.startswith("- "):
                name = text.split()[1]
            elif state == "nets" and text.startswith("+ ROUTED"):
                state = "stripping"
            if state == "stripping":
                if text.startswith("+ ROUTED") or text.startswith("NEW "):
                    if text.endswith(";"):
                        outfile.write("      ;\n")
                        state = "after"
                    continue
                state = "after"
            outfile.write(line)
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="source", required=True, help="a routed DEF")
    parser.add_argument("--out", required=True, help="folder for the bad level")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # one net without wires
    name = strip_first_route(args.source, os.path.join(args.out, "final.def"))
    if name is None:
        raise SystemExit(f"no routed net in {args.source}")
    print(f"bad route: wires of {name} removed")

    # one router marker
    with open(os.path.join(args.out, "route_drc.rpt"), "w") as file:
        file.write("violation type: Short\n"
                   "    srcs: net:a net:b\n"
                   "    bbox = ( 10, 10 ) - ( 10.2, 10.2 ) on Layer Metal2\n")

    # an ECO round that left one router marker
    with open(os.path.join(args.out, "eco.log"), "w") as file:
        file.write("eco: round 1, 1 router violations, 0 antenna violations\n")

    # negative setup slack at the slow corner
    with open(os.path.join(args.out, "finish.log"), "w") as file:
        file.write("final timing, slow: worst setup slack -0.042 ns, total -0.10 ns, "
                   "worst hold slack 0.200 ns, total 0.00 ns\n"
                   "final timing, fast: worst setup slack 1.500 ns, total 0.00 ns, "
                   "worst hold slack 0.080 ns, total 0.00 ns\n")


if __name__ == "__main__":
    main()
