#!/usr/bin/env python3
# Small GDS with one TM2.bR fault

import argparse
import os

try:
    import klayout.db as db
except ImportError:
    import pya as db

TOP_METAL2 = (134, 0)
TOP_METAL1 = (126, 0)

# Boxes in um: x1, y1, x2, y2, and whether TM2.bR must flag them
SHAPES = [
    # a 30 wide trunk with a 2 wide line 4 apart along 120: the fault
    ((0.0, 0.0, 30.0, 200.0), True),
    ((34.0, 40.0, 36.0, 160.0), True),
    # the same pair 6 apart
    ((100.0, 0.0, 130.0, 200.0), False),
    ((136.0, 40.0, 138.0, 160.0), False),
    # 4 apart along 40 only
    ((200.0, 0.0, 230.0, 200.0), False),
    ((234.0, 80.0, 236.0, 120.0), False),
    # two 4 wide lines 3 apart along 150, neither wide
    ((300.0, 0.0, 304.0, 200.0), False),
    ((307.0, 20.0, 311.0, 170.0), False),
]


def main():
    parser = argparse.ArgumentParser(description="Write a small GDS whose TopMetal2 breaks TM2.bR once.")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_bad")
    metal2 = layout.layer(*TOP_METAL2)
    for (x1, y1, x2, y2), _ in SHAPES:
        top.shapes(metal2).insert(db.DBox(x1, y1, x2, y2))

    # a TopMetal1 strap under the fault, which the check must not read
    top.shapes(layout.layer(*TOP_METAL1)).insert(db.DBox(31.0, 0.0, 33.0, 200.0))

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    layout.write(arguments.out)
    faults = sum(1 for _, fault in SHAPES if fault) // 2
    print(f"make_bad_tm2: {arguments.out}, {len(SHAPES)} TopMetal2 lines, {faults} fault expected")


if __name__ == "__main__":
    main()
