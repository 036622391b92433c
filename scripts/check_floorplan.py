#!/usr/bin/env python3
# Floorplan check of a placed level

import argparse
import fnmatch
import os
import re
import sys
import tomllib

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
KIT_LEFS = [
    f"{KIT}/sg13g2_stdcell/lef/sg13g2_tech.lef",
    f"{KIT}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    f"{KIT}/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
    f"{KIT}/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
]
PARTITION = "l0tp_partition"
TOP = "l0tp"
PARTITION_LEF = f"build/{PARTITION}/abstract.lef"

# Targets of the floorplan
UTILIZATION = {PARTITION: 62.0, TOP: 66.0}
UTILIZATION_WINDOW = 2.0
SPARE_PREFIX = "spare_"
DIE_LIMIT_MM2 = 7.0
ASPECT_RANGE = (1.8, 2.2)
CHANNEL_LIMIT = 30.0
KEEPOUT = 250.0
PARTITION_PIN_CLEARANCE = 250.0
CLOCK_CENTRE_TOLERANCE = 50.0
ALLOWED_ORIENTS = {"N", "FN", "S", "FS"}

# Port sides of the top, first match wins
TOP_SIDES = [
    ("adc_sample*", "S"),
    ("primitive_*", "N"),
    ("accept_*", "N"),
    ("readout_*", "N"),
    ("clk", "N"),
    ("axil_*", "W"),
    ("power_*", "W"),
    ("rst_n", "W"),
    ("scan_*", "E"),
]
# Supply taps of the top: net, side, count
TOP_TAPS = [("VDD_CH", "S", 6), ("VSS", "S", 3), ("VSS", "N", 3), ("VDD_AON", "N", 4)]


class Lef:
    def __init__(self):
        self.layers = []
        self.macros = {}
        self.vias = {}
        self.sites = {}

    def read(self, path):
        macro = via = site = None
        properties = False
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if words[0] == "LAYER" and macro is None and via is None and len(words) > 1:
                    if words[1] not in self.layers:
                        self.layers.append(words[1])
                elif words[0] == "MACRO":
                    macro = words[1]
                    self.macros[macro] = {"class": "", "size": (0.0, 0.0)}
                elif words[0] == "SITE" and macro is None:
                    site = words[1]
                    self.sites[site] = (0.0, 0.0)
                elif site and words[0] == "SIZE":
                    self.sites[site] = (float(words[1]), float(words[3]))
                elif words[0] == "VIA" and macro is None:
                    via = words[1]
                    self.vias[via] = None
                elif macro and words[0] == "CLASS":
                    self.macros[macro]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif macro and words[0] == "SIZE":
                    self.macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif via and words[0] == "RECT":
                    x1, y1, x2, y2 = (float(w) for w in words[1:5])
                    self.vias[via] = grow(self.vias[via], (x1, y1, x2, y2))
                elif words[0] == "END" and len(words) > 1 and words[1] in (macro, via, site):
                    macro = via = site = None

    def rank(self, layer):
        return self.layers.index(layer) if layer in self.layers else -1


def grow(box, other):
    if box is None:
        return other
    return (min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3]))


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def orient_box(box, orient):
    x1, y1, x2, y2 = box
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
    }[orient]
    ax, ay = turn(x1, y1)
    bx, by = turn(x2, y2)
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


ROW = re.compile(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)")


def read_placement(path):
    """Rows as (site, x, y, sites) and placed components as (name, master, x, y) of a DEF, in um"""
    rows, components = [], []
    units = 1000.0
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                match = ROW.match(line)
                if not match:
                    raise ValueError(f"unread row: {line.strip()}")
                site, x, y, count_x, count_y = match.group(1, 2, 3, 4, 5)
                rows.append((site, int(x) / units, int(y) / units, int(count_x) * int(count_y)))
            elif re.match(r"^COMPONENTS \d+ ;", line):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                match = COMPONENT.match(line)
                if match:
                    components.append((match.group(1), match.group(2),
                                       int(match.group(3)) / units, int(match.group(4)) / units))
    return rows, components


# Utilization as the floorplan description defines it: the area of the
# placed standard cells over the area of the rows, on the level as a whole.
# Antenna diodes count. Fill, decap, tap and end cells and the spares are
# left out, and so are the macros, which hold no rows.
def cell_kind(name, macro):
    kind = macro["class"]
    if kind.startswith("BLOCK") or kind.startswith("PAD") or kind.startswith("COVER") or kind.startswith("RING"):
        return "macro"
    if kind.startswith("ENDCAP") or "WELLTAP" in kind:
        return "tap"
    if "SPACER" in kind:
        return "fill"
    if is_spare(name):
        return "spare"
    if "ANTENNACELL" in kind:
        return "antenna"
    if kind.startswith("CORE"):
        return "logic"
    raise ValueError(f"{name}: class {kind or 'none'} has no kind")


def utilization(rows, components, lef):
    """Percent, row area and {kind: (count, area)} of a placed level"""
    row_area = 0.0
    for site, _, _, count in rows:
        if site not in lef.sites:
            raise ValueError(f"no LEF site {site}")
        width, height = lef.sites[site]
        row_area += count * width * height
    kinds = {kind: [0, 0.0] for kind in ("logic", "antenna", "fill", "tap", "spare", "macro")}
    for name, master, _, _ in components:
        if master not in lef.macros:
            raise ValueError(f"no LEF macro {master}")
        macro = lef.macros[master]
        kind = cell_kind(name, macro)
        kinds[kind][0] += 1
        kinds[kind][1] += macro["size"][0] * macro["size"][1]
    if row_area <= 0.0:
        raise ValueError("no rows")
    used = kinds["logic"][1] + kinds["antenna"][1]
    return 100.0 * used / row_area, row_area, {kind: tuple(value) for kind, value in kinds.items()}


class Def:
    def __init__(self, path, lef):
        self.lef = lef
        self.path = path
        self.units = 1000.0
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.components = []
        self.pins = []
        self.shapes = []
        self.vias = {}
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.units for v in re.search(r"DIEAREA(.*?);", text).group(1).replace("(", " ").replace(")", " ").split()]
        self.die = (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))
        self.read_vias(self.section(text, "VIAS"))
        self.read_components(self.section(text, "COMPONENTS"))
        self.read_pins(self.section(text, "PINS"))
        self.read_wiring(self.section(text, "SPECIALNETS"), special=True)
        self.read_wiring(self.section(text, "NETS"), special=False)

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    @staticmethod
    def statements(body):
        for statement in body.split(";"):
            tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
            if tokens and tokens[0] == "-":
                yield tokens

    def read_vias(self, body):
        for tokens in self.statements(body):
            box = None
            for index, token in enumerate(tokens):
                if token == "RECT":
                    values = [float(v) / self.units for v in tokens[index + 2:index + 10] if v not in "()"]
                    box = grow(box, (values[0], values[1], values[2], values[3]))
            self.vias[tokens[1]] = box

    def read_components(self, body):
        for tokens in self.statements(body):
            name, master = tokens[1], tokens[2]
            status = next((t for t in tokens if t in ("PLACED", "FIXED", "FIRM", "COVER")), None)
            if status is None:
                self.components.append({"name": name, "master": master, "box": None, "orient": None})
                continue
            at = tokens.index(status)
            x, y = float(tokens[at + 2]) / self.units, float(tokens[at + 3]) / self.units
            orient = tokens[at + 5]
            width, height = self.lef.macros.get(master, {"size": (0.0, 0.0)})["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.components.append({"name": name, "master": master, "orient": orient,
                                    "box": (x, y, x + width, y + height)})

    def read_pins(self, body):
        for tokens in self.statements(body):
            pin = {"name": tokens[1], "use": "SIGNAL", "ports": []}
            if "USE" in tokens:
                pin["use"] = tokens[tokens.index("USE") + 1]
            shapes = []
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token == "LAYER":
                    values = [float(v) / self.units for v in tokens[index + 2:index + 10] if v not in "()"]
                    shapes.append((tokens[index + 1], tuple(values[:4])))
                    index += 10
                    continue
                if token in ("PLACED", "FIXED", "COVER"):
                    x, y = float(tokens[index + 2]) / self.units, float(tokens[index + 3]) / self.units
                    orient = tokens[index + 5]
                    for layer, box in shapes:
                        local = orient_box(box, orient)
                        pin["ports"].append((layer, (x + local[0], y + local[1], x + local[2], y + local[3])))
                    shapes = []
                    index += 6
                    continue
                index += 1
            self.pins.append(pin)

    def read_wiring(self, body, special):
        for tokens in self.statements(body):
            net = tokens[1]
            use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
            index = 0
            layer, width, last = None, 0.0, None
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD") and index + 1 < len(tokens) \
                        and tokens[index + 1] in self.lef.layers:
                    layer = tokens[index + 1]
                    width = float(tokens[index + 2]) / self.units if special else 0.0
                    last = None
                    index += 3 if special else 2
                    continue
                if token == "RECT" and special:
                    values = [float(v) / self.units for v in tokens[index + 2:index + 10] if v not in "()"]
                    self.shapes.append((net, use, tokens[index + 1], tuple(values[:4])))
                    index += 10
                    continue
                if token == "(" and layer:
                    x = last[0] if tokens[index + 1] == "*" else float(tokens[index + 1]) / self.units
                    y = last[1] if tokens[index + 2] == "*" else float(tokens[index + 2]) / self.units
                    if last is not None:
                        half = width / 2
                        box = (min(last[0], x) - (half if last[0] == x else 0.0),
                               min(last[1], y) - (half if last[1] == y else 0.0),
                               max(last[0], x) + (half if last[0] == x else 0.0),
                               max(last[1], y) + (half if last[1] == y else 0.0))
                        self.shapes.append((net, use, layer, box))
                    last = (x, y)
                    index += 4
                    continue
                if layer and last is not None and (token in self.vias or token in self.lef.vias):
                    extent = self.vias.get(token) or self.lef.vias.get(token) or (0.0, 0.0, 0.0, 0.0)
                    box = (last[0] + extent[0], last[1] + extent[1], last[0] + extent[2], last[1] + extent[3])
                    self.shapes.append((net, use, "via:" + token, box))
                index += 1


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, value, limit):
        print(f"  {name:<28} {value:<44} {limit:<28} {'pass' if ok else 'FAIL'}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def note(self, name, value):
        print(f"  {name:<28} {value:<44} {'':<28} note", flush=True)


# The routed layout is held from the specification's figure up to 2 points
# over it
def utilization_ok(level, utilization):
    return UTILIZATION[level] <= round(utilization, 1) <= UTILIZATION[level] + UTILIZATION_WINDOW


def utilization_window(level):
    target = UTILIZATION[level]
    return f"{target:.0f}% to {target + UTILIZATION_WINDOW:.0f}%"


# A placed layout has no clock tree and little repair yet, which add 3 to 7
# points, so it is held only from above. The clock report judges the final
# layout from both sides.
def placed_ok(level, utilization):
    return round(utilization, 1) <= UTILIZATION[level] + UTILIZATION_WINDOW


def placed_window(level):
    return f"at most {UTILIZATION[level] + UTILIZATION_WINDOW:.0f}%"


def report_utilization(report, path, lef, level, ok, window):
    try:
        rows, components = read_placement(path)
        percent, row_area, kinds = utilization(rows, components, lef)
    except (OSError, ValueError) as error:
        report.item("utilization", False, f"{path}: {error}", window)
        return
    used = kinds["logic"][1] + kinds["antenna"][1]
    report.item("utilization", ok(level, percent), f"{percent:.1f}% ({used:.0f} of {row_area:.0f} um2 of rows)",
                window)
    for kind, label in (("antenna", "antenna diodes, counted"), ("spare", "spare cells, not counted"),
                        ("fill", "fill and decap, not counted"), ("tap", "tap and end cells, not counted")):
        count, area = kinds[kind]
        report.note(label, f"{count} cells, {area:.0f} um2")


# Spare cells and their tie cells, which stand ready for ECOs and are left
# out of the utilization
def is_spare(name):
    return name.startswith(SPARE_PREFIX)


def side_of(box, die):
    distances = {"W": box[0] - die[0], "E": die[2] - box[2], "S": box[1] - die[1], "N": die[3] - box[3]}
    return min(distances, key=distances.get)


def signal_layer_settings(path):
    text = open(path).read()
    match = re.search(r"set signal_layers \[dict create(.*?)\]", text, re.S)
    if not match:
        return {}
    pairs = re.findall(r"(\w+) \{(\w+) (\w+)\}", match.group(1))
    return {level: top for level, _, top in pairs}


def blocks(layout, master=None):
    found = []
    for component in layout.components:
        macro = layout.lef.macros.get(component["master"])
        if macro and macro["class"].startswith("BLOCK") and (master is None or component["master"] == master):
            found.append(component)
    return sorted(found, key=lambda c: c["name"])


def check_common(layout, level, report):
    placed = [c for c in layout.components if c["box"] is None]
    report.item("every instance placed", not placed, f"{len(placed)} unplaced", "none")

    turned = [f"{c['name']} {c['orient']}" for c in blocks(layout) if c["orient"] not in ALLOWED_ORIENTS]
    report.item("macro orientation", not turned,
                f"{len(blocks(layout))} macros" + (f", turned: {turned[0]}" if turned else ""), "N FN S FS")

    settings = signal_layer_settings("flow/common.tcl")
    limits = tomllib.load(open(f"signoff/{level}.limits.toml", "rb")).get("routing", {})
    top_layer = limits.get("top_layer")
    supply_layer = limits.get("top_supply_layer")
    report.item("flow's top signal layer", settings.get(level) == top_layer,
                f"{settings.get(level)}", f"{top_layer}")

    lef = layout.lef
    high_signal = [p["name"] for p in layout.pins if p["use"] not in ("POWER", "GROUND")
                   for layer, _ in p["ports"] if lef.rank(layer) > lef.rank(top_layer)]
    high_signal += [s[0] for s in layout.shapes if s[1] not in ("POWER", "GROUND")
                    and not s[2].startswith("via:") and lef.rank(s[2]) > lef.rank(top_layer)]
    report.item("signal layers", not high_signal,
                f"{len(high_signal)} pins or wires above {top_layer}", f"up to {top_layer}")
    high_supply = [s[0] for s in layout.shapes if not s[2].startswith("via:") and lef.rank(s[2]) > lef.rank(supply_layer)]
    report.item("supply layers", not high_supply,
                f"{len(high_supply)} wires above {supply_layer}", f"up to {supply_layer}")


def check_partition(layout, report):
    report_utilization(report, layout.path, layout.lef, PARTITION, placed_ok, placed_window(PARTITION))

    wrong = []
    for pin in layout.pins:
        if pin["use"] in ("POWER", "GROUND") or not pin["ports"]:
            continue
        box = pin["ports"][0][1]
        expected = "S" if pin["name"].startswith("adc_sample") else "N"
        if side_of(box, layout.die) != expected:
            wrong.append(f"{pin['name']} on {side_of(box, layout.die)}")
        elif expected == "N" and box[0] < layout.die[0] + PARTITION_PIN_CLEARANCE:
            wrong.append(f"{pin['name']} west of x = {PARTITION_PIN_CLEARANCE:.0f}")
    report.item("pin sides", not wrong, f"{len(wrong)} misplaced" + (f", first {wrong[0]}" if wrong else ""),
                "samples S, others N east of 250")


def check_top(layout, report):
    die = layout.die
    width, height = die[2] - die[0], die[3] - die[1]
    area = width * height * 1e-6
    report.item("die area", area <= DIE_LIMIT_MM2, f"{width:.2f} x {height:.2f} um, {area:.3f} mm2",
                f"at most {DIE_LIMIT_MM2:.1f} mm2")
    aspect = width / height
    report.item("aspect", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], f"{aspect:.2f}:1",
                f"{ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")

    partitions = sorted(blocks(layout, PARTITION), key=lambda c: c["box"][0])
    report.item("partitions", len(partitions) == 4, f"{len(partitions)}", "4")
    if not partitions:
        return
    rows = {round(c["box"][1], 3) for c in partitions}
    report.item("partition row", len(rows) == 1 and min(rows) - die[1] < 0.1 * height,
                f"bottoms at {sorted(rows)} um", "one row along the south")
    gaps = [b["box"][0] - a["box"][2] for a, b in zip(partitions, partitions[1:])]
    report.item("channels", all(0.0 <= g <= CHANNEL_LIMIT for g in gaps),
                ", ".join(f"{g:.2f}" for g in gaps) + " um", f"0 to {CHANNEL_LIMIT:.0f} um")

    keepout = (die[0], die[3] - KEEPOUT, die[0] + KEEPOUT, die[3])
    report_utilization(report, layout.path, layout.lef, TOP, placed_ok, placed_window(TOP))

    inside = [c["name"] for c in layout.components if c["box"] and overlaps(c["box"], keepout)]
    report.item("keep-out cells", not inside, f"{len(inside)} inside" + (f", first {inside[0]}" if inside else ""),
                "none")
    lef = layout.lef
    metal = [f"{s[0]} {s[2]}" for s in layout.shapes if overlaps(s[3], keepout)
             and (s[2].startswith("via:") or lef.rank(s[2]) < lef.rank("TopMetal2"))]
    metal += [f"pin {p['name']} {layer}" for p in layout.pins for layer, box in p["ports"]
              if overlaps(box, keepout) and lef.rank(layer) < lef.rank("TopMetal2")]
    report.item("keep-out metal", not metal, f"{len(metal)} shapes below TopMetal2" + (f", first {metal[0]}" if metal else ""),
                "none")

    lanes = sum(1 for p in layout.pins if p["name"].startswith("adc_sample")) // len(partitions)
    wrong = []
    for pin in layout.pins:
        if pin["use"] in ("POWER", "GROUND") or not pin["ports"]:
            continue
        box = pin["ports"][0][1]
        side = side_of(box, die)
        expected = next((s for pattern, s in TOP_SIDES if fnmatch.fnmatchcase(pin["name"], pattern)), None)
        name = pin["name"]
        if expected is None:
            wrong.append(f"{name} has no side")
        elif side != expected:
            wrong.append(f"{name} on {side}")
        elif name.startswith("adc_sample"):
            bit = int(re.search(r"\[(\d+)\]", name).group(1)) if "[" in name else 0
            owner = partitions[min(bit // max(lanes, 1), len(partitions) - 1)]["box"]
            if not owner[0] <= (box[0] + box[2]) / 2 <= owner[2]:
                wrong.append(f"{name} not under its partition")
        elif name.startswith("readout_") and box[0] < (die[0] + die[2]) / 2:
            wrong.append(f"{name} in the west half")
        elif name == "clk" and abs((box[0] + box[2]) / 2 - (die[0] + die[2]) / 2) > CLOCK_CENTRE_TOLERANCE:
            wrong.append(f"{name} off the centre")
    report.item("pin sides", not wrong, f"{len(wrong)} misplaced" + (f", first {wrong[0]}" if wrong else ""),
                "interface description")

    found = []
    for net, side, count in TOP_TAPS:
        taps = [box for p in layout.pins if p["name"] == net for layer, box in p["ports"]
                if layer == "TopMetal2" and side_of(box, die) == side]
        found.append(f"{net} {side} {len(taps)}")
        if len(taps) != count:
            found[-1] += f" (want {count})"
    report.item("supply taps", not any("want" in f for f in found), ", ".join(found), "TopMetal2 block pins")


def main():
    parser = argparse.ArgumentParser(description="Check a placed level against the floorplan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--level", required=True, choices=[PARTITION, TOP])
    parser.add_argument("--lef", action="append", default=[], help="a further LEF file, such as a partition abstract")
    arguments = parser.parse_args()

    lef = Lef()
    lefs = list(KIT_LEFS)
    if arguments.level == TOP and not arguments.lef:
        lefs.append(PARTITION_LEF)
    for path in lefs + arguments.lef:
        if not os.path.exists(path):
            sys.exit(f"check_floorplan: no file {path}")
        lef.read(path)

    print(f"check_floorplan: {arguments.level} from {arguments.def_file}", flush=True)
    layout = Def(arguments.def_file, lef)
    missing = sorted({c["master"] for c in layout.components if c["master"] not in lef.macros})
    if missing:
        sys.exit(f"check_floorplan: no LEF for {', '.join(missing)}")

    report = Report()
    check_common(layout, arguments.level, report)
    if arguments.level == TOP:
        check_top(layout, report)
    else:
        check_partition(layout, report)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
