#!/usr/bin/env python3
# Layer by layer XOR of two GDS files

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    import pya as db

DEFAULT_LAYERS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                              "sg13g2.lyp")
DEFAULT_TILE_UM = 50.0
DEFAULT_THREADS = 4
GDS_HEADER = b"\x00\x06\x00\x02"
GDS_ENDLIB = b"\x00\x04\x04\x00"

# Skip the boolean in a tile whose two lists of polygons match, because equal
# shapes give an empty XOR whatever they overlap. The lists are compared
# unmerged, which takes a fraction of the time of the XOR.
POLYGON_SCRIPT = """
reference.merged_semantics = false;
revised.merged_semantics = false;
var unmatched = reference.not_in(revised).count() + revised.not_in(reference).count();
reference.merged_semantics = true;
revised.merged_semantics = true;
unmatched > 0 ? _output(difference, reference ^ revised) : 0
"""

# Labels become small squares that carry their text, so that a label moved
# or renamed is left over on one side
LABEL_SCRIPT = """
var before = reference_labels.polygons(1, 1);
var after = revised_labels.polygons(1, 1);
_output(moved_labels, before.not(after, PropertyConstraint.SamePropertiesConstraint)
  + after.not(before, PropertyConstraint.SamePropertiesConstraint))
"""

TSV_COLUMNS = ["name", "layer", "datatype", "base", "xor_area_um2", "xor_shapes", "labels", "result"]


def say(message):
    print(f"gds xor: {message}", flush=True)


def fail(message):
    say(f"FAIL, {message}")
    sys.exit(1)


def parse_arguments():
    # klayout -b -r passes its -rd values as globals, not as arguments
    given = globals()
    if "reference" in given:
        return argparse.Namespace(reference=given["reference"], revised=given.get("revised", ""),
                                  base=given.get("base", ""), out=given.get("out"), top=given.get("top"),
                                  layers=given.get("layers", DEFAULT_LAYERS),
                                  tile=float(given.get("tile", DEFAULT_TILE_UM)),
                                  threads=int(given.get("threads", DEFAULT_THREADS)))
    parser = argparse.ArgumentParser(description="XOR two GDS files layer by layer, flat from the top cell, and fail "
                                     "if a base layer differs.")
    parser.add_argument("reference", help="GDS before the change")
    parser.add_argument("revised", help="GDS after the change")
    parser.add_argument("--base", required=True,
                        help="layers that must not change, separated by spaces or commas: a kit name (Activ, every "
                        "datatype of its layer), a kit name and purpose (Activ.drawing) or layer/datatype (1/0)")
    parser.add_argument("--out", help="TSV of the results per layer")
    parser.add_argument("--top", help="top cell; default the only top cell of each file")
    parser.add_argument("--layers", default=DEFAULT_LAYERS, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--tile", type=float, default=DEFAULT_TILE_UM, help="tile size in um")
    parser.add_argument("--threads", type=int, default=DEFAULT_THREADS)
    return parser.parse_args()


def kit_layer_names(path):
    if not os.path.isfile(path):
        fail(f"cannot read the kit's layer properties {path}")
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name", "")
        layer, _, datatype = properties.findtext("source", "").partition("@")[0].partition("/")
        if name and layer.isdigit() and datatype.isdigit():
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        fail(f"no named layer in {path}")
    return names


def base_layers(text, names):
    # (layer, None) stands for every datatype of the layer
    by_name = {name: key for key, name in names.items()}
    layers = set()
    for word in re.split(r"[\s,]+", text.strip()):
        if not word:
            continue
        number = re.fullmatch(r"(\d+)/(\d+)", word)
        if number:
            layers.add((int(number.group(1)), int(number.group(2))))
        elif word in by_name:
            layers.add(by_name[word])
        else:
            numbers = {layer for (layer, _), name in names.items() if name.split(".")[0] == word}
            if len(numbers) != 1:
                fail(f"base layer {word} is not a layer of the kit")
            layers.add((numbers.pop(), None))
    if not layers:
        fail("no base layer given")
    return layers


def is_base(key, layers):
    return key in layers or (key[0], None) in layers


def is_truncated(path):
    # KLayout reads a GDS cut short without a complaint, so look for the
    # ENDLIB record before the zeros that pad the last block
    with open(path, "rb") as stream:
        if stream.read(4) != GDS_HEADER:
            return False
        stream.seek(max(0, os.path.getsize(path) - 4096))
        tail = stream.read()
    return not tail.rstrip(b"\0").endswith(GDS_ENDLIB.rstrip(b"\0"))


def read_layout(path, top_name):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    if is_truncated(path):
        fail(f"cannot read {path}: it ends before the ENDLIB record")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"no cell {top_name} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells; name one with --top")
        top = tops[0]
    say(f"read {path}, top cell {top.name}, {layout.cells()} cells, {layout.layers()} layers")
    return layout, top


def layer_index(layout, key):
    # a layer missing from one file is compared as an empty one
    index = layout.find_layer(*key)
    return layout.layer(*key) if index is None else index


def compare_layer(sides, key, dbu, tile_um, threads):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    processor.tile_size(tile_um, tile_um)
    labels = []
    for name, (layout, top) in zip(("reference", "revised"), sides):
        index = layer_index(layout, key)
        processor.input(name, layout, top.cell_index(), index)
        labels.append(db.Texts(top.begin_shapes_rec(index), db.ICplxTrans(layout.dbu / dbu)))
        processor.input(f"{name}_labels", labels[-1])
    difference = db.Region()
    moved_labels = db.Region()
    processor.output("difference", difference)
    processor.output("moved_labels", moved_labels)
    processor.queue(POLYGON_SCRIPT)
    processor.queue(LABEL_SCRIPT)
    processor.execute(f"XOR of {key[0]}/{key[1]}")

    # Join the pieces that the tiles cut apart
    difference.merge()
    moved_labels.merge()
    return difference.area() * dbu * dbu, difference.count(), moved_labels.count()


def layer_label(key, names):
    return f"{names.get(key, 'unnamed')} {key[0]}/{key[1]}"


def write_table(path, rows):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as table:
        table.write("\t".join(TSV_COLUMNS) + "\n")
        for row in rows:
            table.write("\t".join(str(row[column]) for column in TSV_COLUMNS) + "\n")


def main():
    arguments = parse_arguments()
    started = time.time()
    names = kit_layer_names(arguments.layers)
    base = base_layers(arguments.base, names)
    threads = max(1, arguments.threads)
    say(f"{len(names)} layer names from {arguments.layers}")

    # Read both files
    sides = [read_layout(path, arguments.top) for path in (arguments.reference, arguments.revised)]
    dbu = min(layout.dbu for layout, _ in sides)
    keys = set()
    for layout, _ in sides:
        keys.update((info.layer, info.datatype) for info in layout.layer_infos())
    if not keys:
        fail("neither file holds a layer")

    # List the base layers that neither file holds
    absent = sorted(key for key in base if not any(key[0] == layer and key[1] in (None, datatype)
                                                   for layer, datatype in keys))
    if absent:
        say("base layers in neither file: " + ", ".join(f"{key[0]}/{'*' if key[1] is None else key[1]}"
                                                      for key in absent))

    # Compare in the kit's order of layers, then the unnamed ones
    order = {key: position for position, key in enumerate(names)}
    keys = sorted(keys, key=lambda key: (order.get(key, len(order)), key))
    say(f"comparing {len(keys)} layers flat from the top cell, {arguments.tile:g} um tiles, {threads} threads")
    rows = []
    for key in keys:
        layer_started = time.time()
        row = {"name": names.get(key, ""), "layer": key[0], "datatype": key[1],
               "base": "yes" if is_base(key, base) else "no"}
        try:
            area, shapes, labels = compare_layer(sides, key, dbu, arguments.tile, threads)
        except RuntimeError as error:
            row.update(xor_area_um2="", xor_shapes="", labels="", result="not compared")
            say(f"{layer_label(key, names)}: not compared, {error}")
            rows.append(row)
            continue
        result = "changed" if area > 0 or shapes or labels else "same"
        row.update(xor_area_um2=f"{area:.4f}", xor_shapes=shapes, labels=labels, result=result)
        rows.append(row)
        role = ", base layer" if row["base"] == "yes" else ""
        say(f"{layer_label(key, names):<26} {area:12.4f} um2 {shapes:7d} shapes {labels:6d} labels  "
            f"{result}{role} ({time.time() - layer_started:.0f} s)")

    if arguments.out:
        write_table(arguments.out, rows)
        say(f"wrote {arguments.out}")

    # Summary
    changed = [row for row in rows if row["result"] == "changed"]
    if changed:
        say("changed masks: " + ", ".join(layer_label((row["layer"], row["datatype"]), names) for row in changed))
    else:
        say("no layer changed")
    compared = sum(1 for row in rows if row["result"] != "not compared")
    say(f"{compared} of {len(rows)} layers compared in {time.time() - started:.0f} s")
    faults = []
    broken = [layer_label((row["layer"], row["datatype"]), names) for row in changed if row["base"] == "yes"]
    if broken:
        faults.append("base layers changed: " + ", ".join(broken))
    skipped = [layer_label((row["layer"], row["datatype"]), names) for row in rows if row["result"] == "not compared"]
    if skipped:
        faults.append("layers not compared: " + ", ".join(skipped))
    if faults:
        say("FAIL, " + ", and ".join(faults))
        return 1
    say("PASS")
    return 0


if __name__ == "__main__" or "reference" in globals():
    status = main()
    if status:
        sys.exit(status)
