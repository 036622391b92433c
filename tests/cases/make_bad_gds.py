#!/usr/bin/env python3
# Top GDS with one standard cell moved

import argparse
import os
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db

# Only the spare clusters place this flop on the top. It is moved east by
# five sites.
DEFAULT_MASTER = "sg13g2_dfrbp_1"
DEFAULT_SHIFT_UM = 2.4
OUT_NAME = "bad_top.gds"


def main():
    parser = argparse.ArgumentParser(description="Copy a top GDS with one standard cell of the top cell moved, "
                                     "so that its front-end layers differ.")
    parser.add_argument("gds", help="the top's GDS")
    parser.add_argument("out_dir", help=f"folder for {OUT_NAME}")
    parser.add_argument("--master", default=DEFAULT_MASTER, help="cell whose placement in the top cell is moved")
    parser.add_argument("--shift", type=float, default=DEFAULT_SHIFT_UM, help="move east in um")
    arguments = parser.parse_args()

    # Read the layout
    if not os.path.isfile(arguments.gds):
        sys.exit(f"make_bad_eco_gds: cannot read {arguments.gds}")
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"make_bad_eco_gds: {arguments.gds} has {len(tops)} top cells")
    top = tops[0]
    print(f"make_bad_eco_gds: read {arguments.gds}, top cell {top.name}", flush=True)

    # Take the southernmost, then westernmost, placement of the master
    placements = [instance for instance in top.each_inst()
                  if instance.cell.name == arguments.master and not instance.is_regular_array()]
    if not placements:
        sys.exit(f"make_bad_eco_gds: no {arguments.master} placed in {top.name}")
    moved = min(placements, key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))
    before = moved.dtrans.disp
    moved.transform(db.DTrans(db.DVector(arguments.shift, 0.0)))
    after = moved.dtrans.disp

    # Write the copy
    os.makedirs(arguments.out_dir, exist_ok=True)
    out = os.path.join(arguments.out_dir, OUT_NAME)
    layout.write(out)
    print(f"make_bad_eco_gds: moved the {arguments.master} at ({before.x:.2f}, {before.y:.2f}) to "
          f"({after.x:.2f}, {after.y:.2f}), one of {len(placements)} in {top.name}")
    print(f"make_bad_eco_gds: wrote {out}")


if __name__ == "__main__":
    main()
