#!/usr/bin/env python3
# TopMetal2 spacing of wide lines

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    import pya as db

# TM2.bR of the kit: lines of which one is wider than WIDE_UM and that run
# side by side for more than RUN_UM keep at least SPACE_UM apart
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0

LAYER_NAME = "TopMetal2.drawing"
DEFAULT_GDS = "build/l0tp/final.gds"
DEFAULT_LAYERS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                              "sg13g2.lyp")


def say(message):
    print(f"tm2 spacing: {message}", flush=True)


def fail(message):
    say(f"FAIL, {message}")
    sys.exit(1)


def parse_arguments():
    # klayout -b -r passes its -rd values as globals, not as arguments
    given = globals()
    if "gds" in given or "layers" in given:
        return argparse.Namespace(gds=given.get("gds", DEFAULT_GDS), layers=given.get("layers", DEFAULT_LAYERS),
                                  top=given.get("top"))
    parser = argparse.ArgumentParser(description="Check the kit's TM2.bR spacing of wide TopMetal2 lines in a GDS.")
    parser.add_argument("gds", nargs="?", default=DEFAULT_GDS)
    parser.add_argument("--layers", default=DEFAULT_LAYERS, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--top", help="top cell; default the only top cell")
    return parser.parse_args()


def layer_source(path, name):
    if not os.path.isfile(path):
        fail(f"cannot read the kit's layer properties {path}")
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        if properties.findtext("name") == name:
            source = properties.findtext("source", "")
            layer, _, datatype = source.partition("@")[0].partition("/")
            if layer.isdigit() and datatype.isdigit():
                return int(layer), int(datatype)
    fail(f"no layer {name} with a layer and datatype in {path}")


def line_of(edge, lines):
    # index of the merged shape whose outline holds the edge
    middle = db.Point((edge.p1.x + edge.p2.x) // 2, (edge.p1.y + edge.p2.y) // 2)
    for index, line in enumerate(lines):
        if not line.bbox().contains(middle):
            continue
        for outline in line.each_edge():
            if outline.contains(middle):
                return index
    return -1


def parallel_run(pair):
    first, second = pair.first, pair.second
    length = first.length()
    if length == 0:
        return 0.0
    dx = (first.p2.x - first.p1.x) / length
    dy = (first.p2.y - first.p1.y) / length
    positions = [(point.x - first.p1.x) * dx + (point.y - first.p1.y) * dy for point in (second.p1, second.p2)]
    return max(0.0, min(length, max(positions)) - max(0.0, min(positions)))


def main():
    arguments = parse_arguments()
    layer, datatype = layer_source(arguments.layers, LAYER_NAME)
    say(f"{LAYER_NAME} is {layer}/{datatype} in {arguments.layers}")

    # Read the layout and its top cell
    if not os.path.isfile(arguments.gds):
        fail(f"cannot read {arguments.gds}")
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            fail(f"no cell {arguments.top} in {arguments.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{arguments.gds} has {len(tops)} top cells; name one with --top")
        top = tops[0]
    say(f"read {arguments.gds}, top cell {top.name}, {layout.cells()} cells")

    # Merge every TopMetal2 shape of the hierarchy
    index = layout.find_layer(layer, datatype)
    if index is None:
        fail(f"no {LAYER_NAME} ({layer}/{datatype}) in {arguments.gds}")
    metal = db.Region(top.begin_shapes_rec(index))
    shapes = metal.count()
    metal.merge()
    if metal.is_empty():
        fail(f"{LAYER_NAME} ({layer}/{datatype}) holds no shape in {arguments.gds}")
    lines = list(metal.each())
    say(f"{shapes} shapes on {LAYER_NAME}, {len(lines)} lines once merged")

    # Keep the parts wider than WIDE_UM
    dbu = layout.dbu
    half_width = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half_width).sized(half_width) & metal
    say(f"{wide.count()} parts wider than {WIDE_UM:g} um")

    # Find every line closer than SPACE_UM to a wide part along more than
    # RUN_UM. Shielding is off, because each wide part's own outline lies on
    # the merged layer and would hide every neighbour.
    pairs = wide.separation_check(metal, int(round(SPACE_UM / dbu)), shielded=False,
                                  min_projection=int(round(RUN_UM / dbu)) + 1)
    say(f"{pairs.count()} edge pairs closer than {SPACE_UM:g} um along more than {RUN_UM:g} um")

    # Report the margin to the nearest such neighbour
    reach_um = 4 * SPACE_UM
    near = wide.separation_check(metal, int(round(reach_um / dbu)), shielded=False,
                                 min_projection=int(round(RUN_UM / dbu)) + 1)
    if near.is_empty():
        say(f"no line within {reach_um:g} um of a wide one along more than {RUN_UM:g} um")
    else:
        nearest = min(pair.distance() for pair in near.each()) * dbu
        say(f"nearest line to a wide one along more than {RUN_UM:g} um: {nearest:.2f} um")

    # Group the edge pairs by the two lines they join
    faults = {}
    for pair in pairs.each():
        key = tuple(sorted((line_of(pair.first, lines), line_of(pair.second, lines))))
        fault = faults.setdefault(key, {"space": None, "run": 0.0, "box": db.Box()})
        space = pair.distance() * dbu
        fault["space"] = space if fault["space"] is None else min(fault["space"], space)
        fault["run"] = max(fault["run"], parallel_run(pair) * dbu)
        fault["box"] += pair.bbox()

    for (first, second), fault in sorted(faults.items(), key=lambda item: item[1]["box"].left):
        box = fault["box"]
        where = (f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
        what = "a notch of one line" if first == second else "two lines"
        say(f"violation: {what} {fault['space']:.2f} um apart along {fault['run']:.2f} um, at {where}")

    if faults:
        say(f"FAIL, {len(faults)} pairs of TopMetal2 lines break TM2.bR")
        return 1
    say(f"PASS, no wide TopMetal2 line within {SPACE_UM:g} um of another along more than {RUN_UM:g} um")
    return 0


if __name__ == "__main__" or "gds" in globals():
    status = main()
    if status:
        sys.exit(status)
