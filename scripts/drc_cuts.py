#!/usr/bin/env python3
"""The kit's DRC decks on windows cut round every SRAM edge of a GDS.

Each SRAM outline (the cell's placement boundary) gives four bands, one
along each edge, BAND_UM to either side of it. Each band is cut out of the
layout with CONTEXT_UM more on every side, the cuts are laid side by side in
composite layouts of at most CHUNK_MM2 each, and the kit's run_drc.py runs
on each composite with its main and its extra rules (the full set, without
density, which means nothing on a cut), flat, since its extra rules took
four times as long in its hierarchical mode on these cuts.

A marker counts where it touches a band, once however many bands hold it.
Markers wholly in the context ring come from the cut itself (wires and
wells cut short) and are counted apart. Each SRAM master is also cut alone,
upright at the origin, the same way: a marker that it gives there, of the
same rule and at the same place in its own coordinates, is the kit's
layout's own (the 256x64 readout SRAM has Metal1 pin shapes off the 5 nm
grid) and is listed apart. The check fails on any other marker, on a deck
run that did not end, and on an SRAM count other than the one expected.
"""

import argparse
import concurrent.futures
import os
import subprocess
import sys
from collections import Counter, defaultdict

import klayout.db as kdb
import klayout.rdb as krdb

BAND_UM = 8.0
CONTEXT_UM = 6.0
SPACING_UM = 20.0
ROW_WIDTH_UM = 1000.0
CHUNK_MM2 = 0.08
SRAMS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
BOUNDARY = (189, 4)
DECK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                    "run_drc.py")
# run_drc.py's log lines that show that its main tables and its extra rule
# set each ran to the end
MAIN_DONE = "KLayout DRC run for tables"
EXTRA_DONE = "KLayout DRC run for maximum ruleSet completed"


def say(name, message):
    print(f"drc cuts {name}: {message}", flush=True)


def sram_outlines(layout, top, masters):
    """Every SRAM instance's placement boundary, in the top's coordinates."""
    boundary = layout.find_layer(*BOUNDARY)
    outlines = []

    def walk(cell, transform):
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index)
            if child.name in masters:
                if boundary is None or child.bbox_per_layer(boundary).empty():
                    raise SystemExit(f"{child.name} has no placement boundary on {BOUNDARY[0]}/{BOUNDARY[1]}")
                for placed in instance.cell_inst.each_cplx_trans():
                    outlines.append((child.name, child.bbox_per_layer(boundary).transformed(transform * placed),
                                     transform * placed))
            elif child.child_cells() > 0:
                for placed in instance.cell_inst.each_cplx_trans():
                    walk(child, transform * placed)

    walk(top, kdb.ICplxTrans())
    return sorted(outlines, key=lambda item: (item[1].bottom, item[1].left))


def bands(box, band):
    """The four edge bands of an outline: south, north, west, east."""
    return [
        ("south", kdb.Box(box.left - band, box.bottom - band, box.right + band, box.bottom + band)),
        ("north", kdb.Box(box.left - band, box.top - band, box.right + band, box.top + band)),
        ("west", kdb.Box(box.left - band, box.bottom - band, box.left + band, box.top + band)),
        ("east", kdb.Box(box.right - band, box.bottom - band, box.right + band, box.top + band)),
    ]


def pack(windows, dbu, row_width, spacing, chunk_area):
    """Shelf-pack the windows into composites; each window gets the
    displacement that moves it into its composite."""
    chunks = []
    current = []
    x = y = row_height = 0
    area = 0
    for window in windows:
        box = window["cut"]
        if current and area + box.area() > chunk_area:
            chunks.append(current)
            current = []
            x = y = row_height = area = 0
        if x > 0 and x + box.width() > row_width:
            x = 0
            y += row_height + spacing
            row_height = 0
        window["shift"] = kdb.Vector(x - box.left, y - box.bottom)
        current.append(window)
        x += box.width() + spacing
        row_height = max(row_height, box.height())
        area += box.area()
    if current:
        chunks.append(current)
    return chunks


def marker_boxes(database, item):
    """The markers of one item in the composite's coordinates, in dbu-free um."""
    cell = database.cell_by_id(item.cell_id())
    transforms = [reference.trans for reference in cell.each_reference()] or [kdb.DCplxTrans()]
    found = []
    located = False
    for value in item.each_value():
        shape = None
        if value.is_box():
            shape = value.box()
        elif value.is_polygon():
            shape = value.polygon().bbox()
        elif value.is_edge_pair():
            shape = value.edge_pair().bbox()
        elif value.is_edge():
            shape = value.edge().bbox()
        elif value.is_path():
            shape = value.path().bbox()
        if shape is None:
            continue
        located = True
        for transform in transforms:
            found.append(transform * shape)
    return found, located


def run_deck(gds, top_name, run_dir, parts):
    os.makedirs(run_dir, exist_ok=True)
    log = os.path.join(run_dir, "deck.log")
    command = [sys.executable, DECK, f"--path={gds}", f"--topcell={top_name}", f"--run_dir={run_dir}",
               f"--mp={parts}", "--no_density", "--run_mode=flat"]
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, check=False)
    return result.returncode, log


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--name", required=True, help="the level, for the report")
    parser.add_argument("--out", required=True, help="folder for the cuts, the deck runs and the report")
    parser.add_argument("--expect-srams", type=int, required=True)
    parser.add_argument("--jobs", type=int, default=4, help="composites checked at once")
    parser.add_argument("--parts", type=int, default=2, help="run_drc.py's --mp for each composite")
    parser.add_argument("--chunk-mm2", type=float, default=CHUNK_MM2)
    args = parser.parse_args()
    name = args.name

    if not os.path.isfile(DECK):
        say(name, f"FAIL, the kit's deck {DECK} is missing")
        return 1
    if not os.path.isfile(args.gds):
        say(name, f"FAIL, {args.gds} is missing")
        return 1
    os.makedirs(args.out, exist_ok=True)

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    outlines = sram_outlines(layout, top, set(SRAMS))
    if len(outlines) != args.expect_srams:
        say(name, f"FAIL, {len(outlines)} SRAMs found in {args.gds}, {args.expect_srams} expected")
        return 1

    band = int(round(BAND_UM / dbu))
    context = int(round(CONTEXT_UM / dbu))
    windows = []
    for index, (master, box, placement) in enumerate(outlines):
        for side, inner in bands(box, band):
            windows.append({"label": f"SRAM {index} ({master}) {side} edge", "inner": inner,
                            "cut": inner.enlarged(context, context), "source": top.cell_index(),
                            "master": master, "to_master": placement.inverted(), "bare": False})
    # Each SRAM alone, upright at the origin, cut the same way: what the
    # decks find on its bands there is the kit's layout's own
    for master in sorted({outline[0] for outline in outlines}):
        bare = layout.create_cell(f"bare_{master}")
        bare.insert(kdb.CellInstArray(layout.cell(master).cell_index(), kdb.Trans()))
        box = layout.cell(master).bbox_per_layer(layout.find_layer(*BOUNDARY))
        for side, inner in bands(box, band):
            windows.append({"label": f"{master} alone, {side} edge", "inner": inner,
                            "cut": inner.enlarged(context, context), "source": bare.cell_index(),
                            "master": master, "to_master": kdb.ICplxTrans(), "bare": True})
    chunks = pack(windows, dbu, int(round(ROW_WIDTH_UM / dbu)), int(round(SPACING_UM / dbu)),
                  int(round(args.chunk_mm2 * 1e6 / dbu / dbu)))

    # Cut each window and lay the cuts into their composites
    jobs = []
    for number, chunk in enumerate(chunks):
        composite = layout.create_cell(f"drc_cuts_{number}")
        for window in chunk:
            clipped = layout.clip(window["source"], window["cut"])
            composite.insert(kdb.CellInstArray(clipped, kdb.Trans(window["shift"])))
            window["placed"] = window["inner"].moved(window["shift"])
            window["placed_cut"] = window["cut"].moved(window["shift"])
        path = os.path.join(args.out, f"cuts_{number}.gds")
        options = kdb.SaveLayoutOptions()
        options.select_cell(composite.cell_index())
        layout.write(path, options)
        jobs.append((number, path, composite.name, chunk))
    design_windows = [window for window in windows if not window["bare"]]
    area = sum(window["cut"].area() for window in windows) * dbu * dbu / 1e6
    say(name, f"{len(outlines)} SRAMs, {len(design_windows)} edge bands of {BAND_UM:g} um with {CONTEXT_UM:g} um "
        f"of context, and {len(windows) - len(design_windows)} of the SRAMs alone; {area:.3f} mm2 in "
        f"{len(jobs)} composites")

    # The kit's decks on each composite
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_deck, path, cell, os.path.join(args.out, f"run_{number}"), args.parts): number
                   for number, path, cell, _ in jobs}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    # Markers on the bands: (rule, window, box in the layout's coordinates)
    found = []
    unplaced = Counter()
    context_markers = Counter()
    errors = []
    for number, path, cell, chunk in jobs:
        status, log = results[number]
        with open(log, errors="replace") as stream:
            text = stream.read()
        if MAIN_DONE not in text or EXTRA_DONE not in text:
            errors.append(f"composite {number}: the deck did not run to the end (exit {status}, {log})")
            continue
        rdb_path = os.path.join(args.out, f"run_{number}", f"cuts_{number}_{cell}_full.lyrdb")
        if not os.path.isfile(rdb_path):
            errors.append(f"composite {number}: no marker database {rdb_path}")
            continue
        database = krdb.ReportDatabase("")
        database.load(rdb_path)
        for item in database.each_item():
            rule = database.category_by_id(item.category_id()).name()
            boxes, located = marker_boxes(database, item)
            if not located:
                unplaced[f"{rule} (composite {number}, no place given)"] += 1
                continue
            for marker in boxes:
                marker_dbu = marker.to_itype(dbu)
                owner = None
                for window in chunk:
                    if marker_dbu.overlaps(window["placed_cut"]) or window["placed_cut"].contains(marker_dbu.center()):
                        owner = window
                        break
                if owner is None:
                    unplaced[f"{rule} (composite {number} at ({marker.center().x:.3f}, {marker.center().y:.3f}), "
                             "outside every cut)"] += 1
                elif marker_dbu.overlaps(owner["placed"]) or owner["placed"].contains(marker_dbu.center()):
                    found.append((rule, owner, marker_dbu.moved(-owner["shift"])))
                elif not owner["bare"]:
                    context_markers[rule] += 1

    # The SRAMs' own markers, in each master's coordinates
    kit_own = set()
    for rule, window, box in found:
        if window["bare"]:
            kit_own.add((window["master"], rule, box.left, box.bottom, box.right, box.top))

    counted = Counter()
    kit_counted = Counter()
    places = defaultdict(list)
    seen = set()
    for rule, window, box in found:
        if window["bare"]:
            continue
        # Bands overlap at the corners and where SRAMs face each other, so
        # a marker counts once, where it lies
        key = (rule, box.left, box.bottom, box.right, box.top)
        if key in seen:
            continue
        seen.add(key)
        local = box.transformed(window["to_master"])
        if (window["master"], rule, local.left, local.bottom, local.right, local.top) in kit_own:
            kit_counted[rule] += 1
            continue
        counted[rule] += 1
        centre = box.center()
        places[rule].append(f"({centre.x * dbu:.3f}, {centre.y * dbu:.3f}) um, {window['label']}")
    for label, count in unplaced.items():
        counted[label] += count

    for error in errors:
        say(name, f"error: {error}")
    for rule in sorted(counted):
        shown = sorted(set(places[rule]))
        say(name, f"violation: {rule}, {counted[rule]} markers"
            + (f", at {'; '.join(shown[:4])}" if shown else "")
            + (", and more" if len(shown) > 4 else ""))
    kit_total = sum(kit_counted.values())
    say(name, f"{kit_total} markers that the SRAM gives alone, at the same place in its own layout, "
        "listed apart as the kit's" + (f" ({', '.join(f'{rule} {count}' for rule, count in sorted(kit_counted.items()))})"
                                       if kit_total else ""))
    left_out = sum(context_markers.values())
    say(name, f"{left_out} markers wholly in the context rings, left out as cut edges"
        + (f" ({', '.join(f'{rule} {count}' for rule, count in sorted(context_markers.items()))})" if left_out else ""))
    if errors:
        say(name, f"FAIL, {len(errors)} of {len(jobs)} deck runs unread")
        return 1
    if counted:
        say(name, f"FAIL, {sum(counted.values())} markers of {len(counted)} rules on the SRAM edges: "
            + ", ".join(sorted(counted)))
        return 1
    say(name, f"PASS, no marker on the {len(design_windows)} SRAM edge bands but the kit's own")
    return 0


if __name__ == "__main__":
    sys.exit(main())
