#!/usr/bin/env python3
"""Bad input of the SRAM edge check: two of the kit's history SRAMs abutted
north edge to north edge, the lower one upright and the upper one mirrored,
as the partition's stack stood before its SRAM pairs were parted. The kit's
layout of the SRAM is read from PDK_ROOT at run time."""

import argparse
import os

import klayout.db as kdb

MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SOURCE = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "gds",
                      f"{MASTER}.gds")
HEIGHT_UM = 136.97


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    layout = kdb.Layout()
    layout.read(SOURCE)
    sram = layout.cell(MASTER)
    top = layout.create_cell("bad_sram_pair")
    height = int(round(HEIGHT_UM / layout.dbu))
    top.insert(kdb.CellInstArray(sram.cell_index(), kdb.Trans(kdb.Trans.R0, kdb.Vector(0, 0))))
    top.insert(kdb.CellInstArray(sram.cell_index(), kdb.Trans(kdb.Trans.M0, kdb.Vector(0, 2 * height))))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    options = kdb.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(args.out, options)
    print(f"bad SRAM pair: {args.out}, {MASTER} R0 at (0, 0) and MX at (0, {2 * HEIGHT_UM:.2f}) um")


if __name__ == "__main__":
    main()
