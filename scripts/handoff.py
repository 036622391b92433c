#!/usr/bin/env python3
# Hand-off views

import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

CORNER_NAMES = {"slow": "slow, 1.08 V, 125 C", "typ": "typical, 1.2 V, 25 C", "fast": "fast, 1.32 V, -40 C"}
BLOCK_SIZE = 1 << 20


def pairs(items):
    found = {}
    for item in items or []:
        key, _, value = item.partition("=")
        found[key] = value
    return found


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        while block := file.read(BLOCK_SIZE):
            digest.update(block)
    return digest.hexdigest()


def fmt(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# Inputs

def verdict_line(run, report):
    failed = [name for name, check in report["checks"].items() if check.get("status") == "fail"]
    pending = [name for name, check in report["checks"].items() if check.get("status") == "open"]
    log = Path(str(run) + ".log")
    if log.is_file():
        lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.startswith("SIGNOFF ")]
        if lines and lines[-1].split()[1] == report["verdict"]:
            return lines[-1], failed, pending
    details = []
    if failed:
        details.append("failed " + ", ".join(failed))
    if pending:
        details.append("open " + ", ".join(pending))
    if report.get("not_run"):
        details.append("not run " + ", ".join(report["not_run"]))
    detail = f" ({'; '.join(details)})" if details else ""
    return f"SIGNOFF {report['verdict']}, from report.json{detail}", failed, pending


def local_input(path, level_dirs):
    parts = Path(path).parts
    if parts[0] == "build":
        if len(parts) > 2 and parts[1] in level_dirs:
            return Path(level_dirs[parts[1]], *parts[2:])
        return None
    return Path(path)


def command_inputs(args):
    missing = [path for path in args.files if not os.path.isfile(path)]
    for path in missing:
        print(f"handoff: missing input {path}")
    if missing:
        print(f"handoff: FAIL, inputs missing: {len(missing)}")
        return 1

    level_dirs = pairs(args.level_dir)
    failures = []
    notes = []
    runs = {}
    for level, folder in pairs(args.run).items():
        run = Path(folder)
        report = json.loads((run / "report.json").read_text())
        if report.get("top") != level:
            failures.append(f"{run} is a sign-off run of {report.get('top')}, not of {level}")
        line, failed, pending = verdict_line(run, report)
        checked = 0
        differs = []
        for path, digest in sorted(report.get("inputs", {}).items()):
            local = local_input(path, level_dirs)
            if local is None:
                continue
            checked += 1
            if not local.is_file() or sha256(local) != digest:
                differs.append(str(local))
                if path.startswith(("build/", "constraints/")):
                    failures.append(f"{local} is not the file that the sign-off run {run} judged")
        if differs:
            notes.append(f"{len(differs)} inputs of {run} differ from the files here: {', '.join(differs[:5])}")
        print(f"handoff: {level} from {run}: {line}; {checked - len(differs)} of {checked} of its inputs unchanged")
        if args.require_pass and report["verdict"] != "PASS":
            failures.append(f"{run} is not signed off ({line})")
        runs[level] = {"folder": str(run), "verdict": report["verdict"], "verdict_line": line,
                       "failed": failed, "open": pending, "inputs_checked": checked, "inputs_differ": differs,
                       "report_mtime": (run / "report.json").stat().st_mtime}

    ir_dir = Path(args.ir_dir)
    ir = json.loads((ir_dir / "ir_rails.json").read_text())
    ir_time = (ir_dir / "ir_rails.json").stat().st_mtime
    for level, run in runs.items():
        if ir_time < run["report_mtime"]:
            failures.append(f"{ir_dir} is older than the sign-off run {run['folder']}, run make ir-rails again")
    if abs(ir.get("scale", 0) - args.ir_scale) > 1e-9:
        failures.append(f"{ir_dir} was solved at {ir.get('scale')} times the workload, not {args.ir_scale:g}")
    if not ir.get("levels"):
        failures.append(f"{ir_dir} holds no solution: {ir.get('verdict')}")
    print(f"handoff: IR from {ir_dir}: {ir.get('verdict')}")

    for failure in failures:
        print(f"handoff: {failure}")
    if failures:
        print(f"handoff: FAIL, faults in the inputs: {len(failures)}")
        return 1
    Path(args.out).write_text(json.dumps(
        {"runs": runs, "ir": {"folder": str(ir_dir), "verdict": ir.get("verdict"), "scale": ir.get("scale"),
                              "top_run": ir.get("top_run"), "partition_run": ir.get("partition_run")},
         "notes": notes}, indent=2) + "\n")
    return 0


# Abstract

def subtract(rect, hole):
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [rect]
    pieces = []
    if hy0 > y0:
        pieces.append((x0, y0, x1, hy0))
    if hy1 < y1:
        pieces.append((x0, hy1, x1, y1))
    low, high = max(y0, hy0), min(y1, hy1)
    if hx0 > x0:
        pieces.append((x0, low, hx0, high))
    if hx1 < x1:
        pieces.append((hx1, low, x1, high))
    return pieces


def command_abstract(args):
    holes = {}
    shapes = []
    for line in Path(args.shapes).read_text().splitlines():
        words = line.split()
        if words[0] == "open":
            holes.setdefault(words[1], []).append(tuple(map(float, words[2:6])))
        elif words[0] == "shape":
            shapes.append((words[1], tuple(map(float, words[2:6]))))

    # Open each blockage that reaches the die's edge out to the obstruction's
    # edge, since the obstructions reach past the die by the rails' overhang
    die = None
    for line in Path(args.shapes).read_text().splitlines():
        if line.startswith("die "):
            die = tuple(map(float, line.split()[1:5]))
    for layer_name, rects in holes.items():
        holes[layer_name] = [(
            -float("inf") if hole[0] <= die[0] else hole[0],
            -float("inf") if hole[1] <= die[1] else hole[1],
            float("inf") if hole[2] >= die[2] else hole[2],
            float("inf") if hole[3] >= die[3] else hole[3]) for hole in rects]

    text = Path(args.raw).read_text()
    match = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if not match:
        print(f"handoff abstract: FAIL, no obstructions in {args.raw}")
        return 1
    layers = {}
    layer = None
    for line in match.group(1).splitlines():
        words = line.split()
        if words[0] == "LAYER":
            layer = words[1]
            layers.setdefault(layer, [])
        elif words[0] == "RECT":
            layers[layer].append(tuple(map(float, words[1:5])))

    # Cut the routing blockages out of each layer's obstruction, and
    # obstruct the layers with shapes of their own by those shapes alone
    own = {}
    for layer_name, rect in shapes:
        own.setdefault(layer_name, [])
        if rect not in own[layer_name]:
            own[layer_name].append(rect)
    for layer_name in own:
        layers[layer_name] = own[layer_name]
    for layer_name, rects in layers.items():
        for hole in holes.get(layer_name, []):
            rects = [piece for rect in rects for piece in subtract(rect, hole)]
        layers[layer_name] = rects

    lines = ["  OBS"]
    for layer_name, rects in layers.items():
        lines.append(f"    LAYER {layer_name} ;")
        lines.extend(f"     RECT  {' '.join(fmt(value) for value in rect)} ;" for rect in rects)
    lines.append("  END")
    Path(args.out).write_text(text[:match.start() + 1] + "\n".join(lines) + "\n" + text[match.end():])
    opened = sorted(name for name in holes if name in layers)
    print(f"handoff abstract: {args.out}, obstructions on {len(layers)} layers, "
          f"routing blockages open on {', '.join(opened) or 'no layer'}, "
          f"{sum(len(rects) for rects in own.values())} shapes of {', '.join(own) or 'no layer'} as they are")
    return 0


# IR reports

def signoff_ir(log):
    figures = {}
    for line in Path(log).read_text().splitlines():
        key, _, value = line.partition(":")
        figures[key.strip()] = value.strip()
    return figures


def command_ir(args):
    ir_dir = Path(args.ir_dir)
    ir = json.loads((ir_dir / "ir_rails.json").read_text())
    rail_lines = {}
    for line in (ir_dir / "ir_rails.txt").read_text().splitlines():
        found = re.match(r"^ir rail (\S+): ", line)
        if found:
            rail_lines[found.group(1)] = line
    runs = pairs(args.run)
    levels = {"partition": args.partition, "top": args.top}
    volts = ir["voltage"]
    scale = ir["scale"]

    for rail in args.rails:
        rows = [f"{'level':<16}{'worst drop':>10}{'share':>9}{'average':>10}{'power':>10}  worst load"]
        total = 0.0
        for key in ("partition", "top"):
            figures = ir["levels"].get(key, {}).get(rail)
            if not figures:
                rows.append(f"{levels[key]:<16}{'none':>10}")
                continue
            total += figures["worst_v"]
            where, x, y = figures["at"]
            rows.append(f"{levels[key]:<16}{1e3 * figures['worst_v']:>7.2f} mV{100 * figures['worst_v'] / volts:>8.3f}%"
                        f"{1e3 * figures['average_v']:>7.2f} mV{1e3 * figures['power_w']:>7.1f} mW  "
                        f"{where} ({x:.2f}, {y:.2f})")
        rows.append(f"{'sum':<16}{1e3 * total:>7.2f} mV{100 * total / volts:>8.3f}%")

        own = [f"{'level':<16}{'worst drop':>12}{'share':>9}{'power':>12}  report"]
        for level, folder in runs.items():
            log = Path(folder) / "ir" / f"{rail}.log"
            if not log.is_file():
                continue
            figures = signoff_ir(log)
            own.append(f"{level:<16}{figures.get('Worstcase IR drop', '?'):>12}{figures.get('Percentage drop', '?'):>9}"
                       f"{figures.get('Total power', '?'):>12}  ir/signoff_{level}_{rail}.log")

        maps = [f"ir/{level}_{rail}.voltage.csv" for level in runs if (ir_dir / level / f"{rail}.voltage.csv").is_file()]
        text = [
            f"Static IR drop of {rail}",
            "",
            f"Supply {volts:g} V at {scale:g} times the workload power. Each level is solved on its own grid by",
            "the project's IR check (make ir-rails), and the sum adds the worst drops of the two levels",
            "wherever they lie, so it is an upper bound.",
            "",
            *rows,
            "",
            rail_lines.get(rail, f"ir rail {rail}: not in {ir_dir / 'ir_rails.txt'}"),
            ir.get("verdict", ""),
            f"IR check folder: {ir_dir}",
            "",
            "Sign-off's own solve of each level at the workload power (1.0 times):",
            "",
            *(own if len(own) > 1 else ["none"]),
            "",
            f"Voltage maps at {scale:g} times: {', '.join(maps) or 'none'}",
        ]
        out = Path(args.out) / f"ir_{rail}.rpt"
        out.write_text("\n".join(text) + "\n")
        print(f"handoff ir: {out}, sum {1e3 * total:.2f} mV ({100 * total / volts:.3f}%)")
    return 0


# Supply netlists against the power intent

def upf_intent(path):
    nets = set()
    domains = {}
    sets = {}
    handles = {}
    scope = None
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "create_supply_net":
            nets.add(words[1])
        elif words[0] == "create_power_domain":
            elements = re.search(r"-elements\s+\{([^}]*)\}", line)
            domains[words[1]] = elements.group(1).split() if elements else []
            if "-include_scope" in words:
                scope = words[1]
        elif words[0] == "create_supply_set":
            sets[words[1]] = dict(re.findall(r"-function\s+\{(\w+)\s+(\S+)\}", line))
        elif words[0] == "associate_supply_set":
            handle = re.search(r"-handle\s+(\w+)\.primary", line)
            if handle:
                handles[handle.group(1)] = words[1]
    primary = {domain: sets.get(handles.get(domain), {}) for domain in domains}
    return nets, domains, scope, primary


def supply_pins(lefs):
    pins = {}
    for lef in lefs:
        macro = None
        pin = None
        for line in Path(lef).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                pins.setdefault(macro, {})[pin] = words[1].lower()
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return pins


INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.\s*(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}


def netlist_instances(path):
    body = Path(path).read_text()
    instances = {}
    ports = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split()[0]
        if first == "inout":
            ports.extend(statement.split()[1:])
        if first in KEYWORDS or first.startswith("module") or first.startswith("endmodule"):
            continue
        match = INSTANCE.match(statement)
        if match:
            instances[match.group(2).lstrip("\\")] = (match.group(1), CONNECTION.findall(match.group(3)))
    return instances, ports


def command_supply(args):
    nets, domains, scope, primary = upf_intent(args.upf)
    partition_domain = next((domain for domain, elements in domains.items() if elements), scope)
    pins = supply_pins(args.lef)
    described = [f"{name} ({primary[name].get('power')}, {primary[name].get('ground')})" for name in domains]
    print(f"read-back upf: {Path(args.upf).name}, supply nets {', '.join(sorted(nets))}, domains {', '.join(described)}")
    status = 0
    for item in args.netlist:
        level, _, files = item.partition("=")
        supplied, plain = files.split(",")
        failures = []
        instances, ports = netlist_instances(supplied)
        plain_instances, _ = netlist_instances(plain)
        used = {}
        wrong = []
        for name, (master, connections) in instances.items():
            if level == args.top:
                domain = next((domain for domain, elements in domains.items() if name in elements), scope)
            else:
                domain = partition_domain
            expected = primary.get(domain, {})
            for pin, net in connections:
                pin = pin.lstrip("\\")
                use = pins.get(master, {}).get(pin)
                if not use:
                    continue
                used[net] = used.get(net, 0) + 1
                if expected.get(use) and net != expected[use]:
                    wrong.append(f"{name}/{pin} on {net}, not {expected[use]}")
        unknown = sorted(net for net in used if net not in nets)
        if unknown:
            failures.append(f"supply nets not in the power intent: {', '.join(unknown)}")
        if wrong:
            failures.append(f"{len(wrong)} supply pins on another domain's net: {'; '.join(wrong[:3])}")
        if not used:
            failures.append("no supply connection")
        ports_missing = [port for port in ports if port not in nets]
        if ports_missing:
            failures.append(f"supply ports not in the power intent: {', '.join(ports_missing)}")
        only_plain = set(plain_instances) - set(instances)
        only_supplied = set(instances) - set(plain_instances)
        if only_plain or only_supplied:
            failures.append(f"{len(only_plain)} instances of {Path(plain).name} missing and "
                            f"{len(only_supplied)} added")
        print(f"read-back supply {level}: {Path(supplied).name}, {len(instances)} instances as in {Path(plain).name}, "
              f"supply ports {', '.join(ports)}, "
              f"{', '.join(f'{count} pins on {net}' for net, count in sorted(used.items()))}")
        if failures:
            print(f"read-back supply {level}: FAIL, {'; '.join(failures)}")
            status = 1
        else:
            print(f"read-back supply {level}: PASS")
    return status


# Power intent names against the netlist

UPF_OPTION = re.compile(r"-(\w+)(?:\s+(\{[^}]*\}|[^\s-][^\s]*))?")


def upf_commands(path):
    text = Path(path).read_text().replace("\\\n", " ")
    commands = []
    for line in text.splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        options = {}
        for name, value in UPF_OPTION.findall(line):
            options[name] = value.strip("{}").split() if value.startswith("{") else value
        commands.append((words[0], words[1] if len(words) > 1 and not words[1].startswith("-") else None,
                         options))
    return commands


def lef_directions(lefs):
    directions = {}
    for lef in lefs:
        macro = None
        pin = None
        for line in Path(lef).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and pin:
                directions[macro][pin] = words[1].lower()
            elif len(words) >= 2 and words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                directions[macro][pin] = "supply"
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return directions


def net_name(text):
    return text.strip().lstrip("\\").strip()


# Connections of one pin, bit by bit: a concatenation lists the bits from
# the highest, as the LEF's bus pins name them
def pin_bits(pins, pin, value):
    value = value.strip()
    if not value.startswith("{"):
        return [(pin, net_name(value))]
    nets = [net_name(part) for part in value.strip("{}").split(",")]
    indexes = sorted((int(match.group(1)) for name in pins
                      for match in [re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name)] if match), reverse=True)
    if len(indexes) != len(nets):
        raise ValueError(f"pin {pin} has {len(indexes)} bits in the LEF and {len(nets)} nets")
    return [(f"{pin}[{index}]", net) for index, net in zip(indexes, nets)]


def netlist_nets(path, directions):
    body = Path(path).read_text()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", body, re.M)
    instances, _ = netlist_instances(path)
    drivers = {}
    loads = {}
    for port in re.findall(r"^\s*input\s+(?:\[[^]]*\]\s*)?(\S+?)\s*;", body, re.M):
        drivers[net_name(port)] = ("port", port)
    for name, (master, connections) in instances.items():
        pins = directions.get(master, {})
        for base, value in connections:
            for pin, net in pin_bits(pins, base.lstrip("\\"), value):
                if not net or pins.get(pin) == "supply":
                    continue
                if pins.get(pin) == "output":
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
    return modules, instances, drivers, loads


BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w*|dlyg\w*|inv)_\d+$")


def trace_enable(net, signal, instances, drivers, limit=64):
    inversions = 0
    steps = 0
    while net != signal:
        driver = drivers.get(net)
        if not driver or driver[0] == "port":
            return None, inversions, steps, f"net {net} is driven by {driver[1] if driver else 'nothing'}"
        master, connections = instances[driver[0]]
        kind = BUFFER.match(master)
        if not kind or steps >= limit:
            return None, inversions, steps, f"net {net} is driven by {driver[0]} ({master})"
        inputs = [net_name(value) for pin, value in connections if pin.lstrip("\\") == "A"]
        if len(inputs) != 1:
            return None, inversions, steps, f"{driver[0]} ({master}) has no single input A"
        inversions += kind.group(1) == "inv"
        steps += 1
        net = inputs[0]
    return net, inversions, steps, ""


def command_isolation(args):
    try:
        commands = upf_commands(args.upf)
        directions = lef_directions(args.lef)
        modules, instances, drivers, loads = netlist_nets(args.netlist, directions)
        pg_body = Path(args.pg_netlist).read_text()
    except (OSError, ValueError) as error:
        print(f"read-back isolation: FAIL, {error}")
        return 1
    pg_ports = {net_name(port) for port in re.findall(r"^\s*inout\s+(?:\[[^]]*\]\s*)?(\S+?)\s*;", pg_body, re.M)}
    failures = []
    named = 0
    strategies = {}
    domains = {}
    supply_sets = set()
    print(f"read-back isolation: {Path(args.upf).name} against {Path(args.netlist).name} "
          f"({len(instances)} instances) and {Path(args.pg_netlist).name}")
    for command, name, options in commands:
        if command == "set_design_top":
            named += 1
            if name not in modules:
                failures.append(f"design top {name} is no module of {Path(args.netlist).name}")
        elif command == "create_power_domain":
            domains[name] = options.get("elements", [])
            for element in options.get("elements", []):
                named += 1
                if element not in instances:
                    failures.append(f"domain {name}: element {element} is no instance")
        elif command == "create_supply_port":
            named += 1
            if name not in pg_ports:
                failures.append(f"supply port {name} is no port of {Path(args.pg_netlist).name}")
        elif command == "create_supply_set":
            supply_sets.add(name)
        elif command == "set_isolation":
            strategies[name] = options
        elif command == "use_interface_cell":
            strategy = options.get("strategy")
            if strategy not in strategies:
                failures.append(f"interface cell rule {name}: no strategy {strategy}")
                continue
            for cell in options.get("lib_cells", []):
                named += 1
                if cell not in directions:
                    failures.append(f"interface cell rule {name}: cell {cell} is in no LEF")
            strategies[strategy]["cells"] = options.get("lib_cells", [])
        elif command not in ("upf_version", "create_supply_net", "connect_supply_net", "associate_supply_set",
                             "add_power_state"):
            failures.append(f"command {command} is not read by this check")
    if not strategies:
        failures.append("no isolation strategy")
    all_buffered = []
    all_outputs = 0
    for strategy, options in sorted(strategies.items()):
        signal = options.get("isolation_signal")
        signal = signal[0] if isinstance(signal, list) else signal
        sense = options.get("isolation_sense", "high")
        clamp = options.get("clamp_value")
        cells = options.get("cells", [])
        elements = options.get("elements") or domains.get(options.get("domain"), [])
        if options.get("domain") not in domains:
            failures.append(f"{strategy}: no domain {options.get('domain')}")
        if options.get("isolation_supply_set") not in supply_sets:
            failures.append(f"{strategy}: no supply set {options.get('isolation_supply_set')}")
        if options.get("applies_to") != "outputs":
            failures.append(f"{strategy}: applies to {options.get('applies_to')}, not outputs")
        named += 1
        if not signal or (signal not in drivers and signal not in loads):
            failures.append(f"{strategy}: isolation signal {signal} is no net of {Path(args.netlist).name}")
            continue
        if not cells:
            failures.append(f"{strategy}: no interface cell")
            continue
        and_clamp = all(re.match(r"^sg13g2_and\d_\d+$", cell) for cell in cells)
        if not and_clamp or clamp != "0":
            failures.append(f"{strategy}: clamp value {clamp} with cells {' '.join(cells)}; only AND clamps to 0 "
                            "are read by this check")
            continue
        wanted = 0 if sense == "low" else 1
        outputs = clamps = diodes = unconnected = 0
        wrong = []
        depth = 0
        buffered_outputs = []
        for element in elements:
            named += 1
            if element not in instances:
                failures.append(f"{strategy}: element {element} is no instance")
                continue
            master, connections = instances[element]
            pins = directions.get(master)
            if not pins:
                failures.append(f"{strategy}: {element} ({master}) is in no LEF")
                continue
            try:
                connected = dict(bit for base, value in connections
                                 for bit in pin_bits(pins, base.lstrip("\\"), value))
            except ValueError as error:
                failures.append(f"{strategy}: {element}: {error}")
                continue
            for pin, direction in sorted(pins.items()):
                if direction != "output":
                    continue
                outputs += 1
                net = connected.get(pin)
                if not net:
                    unconnected += 1
                    continue
                # Follow the output through buffers and inverters to its clamps
                pending = [(load, load_pin) for load, load_pin in loads.get(net, [])]
                buffered = False
                while pending:
                    load, load_pin = pending.pop()
                    load_master, load_connections = instances[load]
                    if load_master.startswith("sg13g2_antenna"):
                        diodes += 1
                        continue
                    if BUFFER.match(load_master):
                        buffered = True
                        outputs_of = [net_name(value) for other, value in load_connections
                                      if directions.get(load_master, {}).get(other.lstrip("\\")) == "output"]
                        for out_net in outputs_of:
                            pending.extend(loads.get(out_net, []))
                        continue
                    if load_master not in cells:
                        wrong.append(f"{element}/{pin} reaches {load} ({load_master}) without a clamp")
                        continue
                    others = [net_name(value) for other, value in load_connections
                              if other.lstrip("\\") != load_pin and directions.get(load_master, {}).get(
                                  other.lstrip("\\")) == "input"]
                    if len(others) != 1:
                        wrong.append(f"clamp {load} has {len(others)} enable inputs")
                        continue
                    root, inversions, steps, reason = trace_enable(others[0], signal, instances, drivers)
                    if root is None:
                        wrong.append(f"enable of clamp {load}: {reason}, not from {signal}")
                    elif inversions % 2 != wanted:
                        wrong.append(f"enable of clamp {load} passes {inversions} inverters, so the clamp "
                                     f"isolates while {signal} is {'low' if wanted else 'high'}")
                    else:
                        clamps += 1
                        depth = max(depth, steps)
                if buffered:
                    buffered_outputs.append(f"{element}/{pin}")
        print(f"read-back isolation {strategy}: {' '.join(elements)}, {outputs} outputs ({unconnected} unconnected), "
              f"{clamps} clamps ({' '.join(cells)}) enabled from {signal} through at most {depth} buffers, "
              f"isolating while it is {sense}, {diodes} antenna diodes, "
              f"{len(buffered_outputs)} outputs through a buffer before their clamp")
        all_buffered.extend(buffered_outputs)
        all_outputs += outputs
        if clamps == 0:
            failures.append(f"{strategy}: no clamp found")
        if wrong:
            failures.append(f"{strategy}: {len(wrong)} faults: {'; '.join(wrong[:3])}")
    if failures:
        print(f"read-back isolation: FAIL, {'; '.join(failures)}")
        return 1
    print(f"read-back isolation: PASS, {named} names of the power intent resolved")
    if args.paths:
        # Requirement 3 asks that a partition output pass its clamp before
        # any always-on cell, so a buffer in front of a clamp is a miss
        if all_buffered:
            print(f"read-back isolation paths: FAIL, {len(all_buffered)} of {all_outputs} partition outputs pass "
                  f"an always-on buffer before their clamp")
            print(f"read-back isolation paths: first {', '.join(all_buffered[:5])}")
            return 1
        print(f"read-back isolation paths: PASS, all {all_outputs} partition outputs reach their clamps directly")
    return 0


# Constraints

FOREIGN = re.compile(r"^\s*(source|array|proc|set)\s|\$::env|/opt/|/work/|/var/|/home/|at_mean_arrival|\[expr")


def command_sdc(args):
    status = 0
    for path in args.files:
        lines = Path(path).read_text().splitlines()
        foreign = [f"line {number}: {line.strip()[:60]}" for number, line in enumerate(lines, 1) if FOREIGN.search(line)]
        commands = {}
        for line in lines:
            words = line.split()
            if words and not words[0].startswith("#"):
                commands[words[0]] = commands.get(words[0], 0) + 1
        counted = ", ".join(f"{commands.get(name, 0)} {name}" for name in
                            ("create_clock", "set_input_delay", "set_output_delay", "set_case_analysis",
                             "set_max_delay", "set_false_path", "set_timing_derate"))
        print(f"read-back sdc {Path(path).name}: {len(lines)} lines, {counted}")
        if foreign or not commands.get("create_clock"):
            reason = "; ".join(foreign[:3]) if foreign else "no clock"
            print(f"read-back sdc {Path(path).name}: FAIL, not self-contained: {reason}")
            status = 1
        else:
            print(f"read-back sdc {Path(path).name}: PASS")
    return status


# Views present, and as the manifest names them

def command_complete(args):
    folder = Path(args.dir)
    faults = []
    for name in args.views:
        path = folder / name
        if not path.is_file():
            faults.append(f"{name} missing")
        elif path.stat().st_size == 0:
            faults.append(f"{name} empty")
    return views_verdict(len(args.views), faults)


def command_verify(args):
    folder = Path(args.dir)
    manifest = json.loads(Path(args.manifest).read_text())
    faults = []
    for view in manifest["views"]:
        path = folder / view["file"]
        if not path.is_file():
            faults.append(f"{view['file']} missing")
        elif sha256(path) != view["sha256"]:
            faults.append(f"{view['file']} differs")
    return views_verdict(len(manifest["views"]), faults)


def views_verdict(count, faults):
    if faults:
        print(f"read-back views: FAIL, {len(faults)} of {count} views: {', '.join(faults)}")
        return 1
    print(f"read-back views: PASS, {count} views present")
    return 0


# GDS

def def_die(path):
    units = None
    with open(path) as file:
        for line in file:
            found = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                return tuple(int(value) / units for value in found.groups())
    return None


def command_gds(args):
    import klayout.db as db

    gds = pairs(args.gds)
    dies = pairs(args.def_file)
    boundary = db.LayerInfo(189, 4)
    partition_cell = None
    status = 0
    for level in (args.partition, args.top):
        failures = []
        layout = db.Layout()
        try:
            layout.read(gds[level])
        except RuntimeError as error:
            print(f"read-back gds {level}: FAIL, cannot be read: {str(error).splitlines()[0][:120]}")
            status = 1
            continue
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [level]:
            print(f"read-back gds {level}: FAIL, top cells {tops}, expected {level}")
            status = 1
            continue
        top = layout.top_cell()
        die = def_die(dies[level])
        outline = layout.find_layer(boundary)
        box = top.dbbox_per_layer(outline) if outline is not None else db.DBox()
        drawn = top.dbbox()
        die_box = db.DBox(*die)
        print(f"read-back gds {level}: top cell {level}, {layout.cells()} cells, {len(layout.layer_indexes())} layers, "
              f"boundary {box}, DEF die {die_box}, drawn {drawn}")
        if box != die_box:
            failures.append(f"boundary {box} is not the DEF die {die_box}")
        if level == args.partition:
            partition_cell = summary_of(layout, top)
        else:
            cell = layout.cell(args.partition)
            copies = [instance for instance in top.each_inst() if instance.cell.name == args.partition]
            inside = summary_of(layout, cell) if cell else None
            print(f"read-back gds {level}: {args.partition} placed {len(copies)} times, "
                  f"{inside['children'] if inside else 0} cell instances and {inside['shapes'] if inside else 0} shapes "
                  f"of its own, as in {Path(gds[args.partition]).name}: {'yes' if inside == partition_cell else 'no'}")
            if len(copies) != args.copies:
                failures.append(f"{len(copies)} copies of {args.partition}, expected {args.copies}")
            if not inside or not inside["children"] or not inside["shapes"]:
                failures.append(f"{args.partition} is an empty cell")
            elif partition_cell and inside != partition_cell:
                failures.append(f"{args.partition} differs from {Path(gds[args.partition]).name}")
        if failures:
            print(f"read-back gds {level}: FAIL, {'; '.join(failures)}")
            status = 1
        else:
            print(f"read-back gds {level}: PASS")
    return status


def summary_of(layout, cell):
    shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
    return {"bbox": str(cell.dbbox()), "children": cell.child_instances(), "shapes": shapes}


# Read-back summary and manifest

def command_summary(args):
    lines = []
    missing = []
    for path in args.logs:
        text = Path(path).read_text() if os.path.isfile(path) else ""
        if not re.search(r": (PASS|FAIL)", text):
            missing.append(Path(path).name)
        lines.extend(text.splitlines())
    Path(args.out).write_text("\n".join(lines) + "\n")
    verdicts = [line for line in lines if re.search(r": (PASS|FAIL)", line)]
    failed = [line for line in verdicts if ": FAIL" in line]
    for line in failed:
        print(line)
    for name in missing:
        print(f"read-back: FAIL, {name} holds no verdict, so its session did not finish")
    passed = len(verdicts) - len(failed)
    print(f"read-back: {passed} passed, {len(failed) + len(missing)} failed, log in {args.out}")
    return 1 if failed or missing else 0


def describe(name):
    level = "l0tp_partition" if name.startswith(("l0tp_partition", "ir/l0tp_partition", "ir/signoff_l0tp_partition")) else "l0tp"
    corner = re.search(r"_(slow|typ|fast)\.(lib|spef)$", name)
    mode = re.search(r"\.(\w+)\.sdc$", name)
    rail = re.search(r"(VDD_CH|VDD_AON|VSS)", name)
    if name.endswith(".gds"):
        what = ("layout with the kit's cells and SRAMs and the four partitions merged in" if level == "l0tp"
                else "layout of the partition, the same cell as inside l0tp.gds")
    elif name == "l0tp.lef":
        what = "abstract: pins, supply taps on TopMetal2, obstructions with the keep-out open below TopMetal2"
    elif name.endswith(".lef"):
        what = "abstract of the partition, the one the top was built and timed with"
    elif name.endswith(".lib"):
        what = f"timing view at the {CORNER_NAMES[corner.group(1)]} corner" + (
            ", from the routed top, its parasitics and the partition's view" if level == "l0tp"
            else ", the one the top was built and timed with")
    elif name.endswith(".pg.v"):
        what = "final netlist with supply connections, as sign-off exported it"
    elif name.endswith(".v"):
        what = "final netlist" + (", partitions as instances" if level == "l0tp" else "")
    elif name.endswith(".spef"):
        what = f"parasitics at the {CORNER_NAMES[corner.group(1)]} corner, extracted by sign-off"
    elif name.endswith(".sdc"):
        what = f"constraints of the {mode.group(1)} mode, written by OpenSTA with every budget resolved"
    elif name.endswith(".upf"):
        what = "power intent: domains, supplies, isolation"
    elif name.startswith("ir_"):
        what = f"static IR drop of {rail.group(1)} at 1.25 times the workload power, each level and summed"
    elif name.endswith(".voltage.csv"):
        what = f"voltage map of {rail.group(1)} at 1.25 times the workload power, from the IR check"
    elif name.startswith("ir/signoff_"):
        what = f"sign-off's own IR report of {rail.group(1)} at the workload power (1.0 times)"
    else:
        what = ""
    return level, what


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def command_manifest(args):
    folder = Path(args.dir)
    inputs = json.loads(Path(args.inputs).read_text())
    commit = git("rev-parse", "HEAD")
    dirty = bool(git("status", "--porcelain"))
    views = []
    for item in args.view:
        name, _, sources = item.partition("=")
        path = folder / name
        if not path.is_file():
            print(f"handoff manifest: FAIL, {name} is missing")
            return 1
        level, what = describe(name)
        if name.startswith("ir_"):
            runs = [inputs["runs"][key]["folder"] for key in inputs["runs"]] + [inputs["ir"]["folder"]]
        else:
            runs = [inputs["runs"][level]["folder"]]
        views.append({"file": name, "sha256": sha256(path), "bytes": path.stat().st_size, "level": level,
                      "what": what, "sources": sources.split(","), "runs": runs})
    readback = Path(args.readback)
    lines = readback.read_text().splitlines()
    verdicts = [line for line in lines if re.search(r": (PASS|FAIL)", line)]
    timing = [line for line in lines if "setup worst" in line]
    manifest = {
        "design": "Tetbury-L0TP",
        "commit": commit + (" dirty" if dirty else ""),
        "made": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC"),
        "runs": {level: {key: run[key] for key in ("folder", "verdict_line", "failed", "open")}
                 for level, run in inputs["runs"].items()},
        "ir": inputs["ir"],
        "notes": inputs["notes"],
        "readback": {"log": readback.name, "passed": sum(": PASS" in line for line in verdicts),
                     "failed": sum(": FAIL" in line for line in verdicts), "timing": timing},
        "views": views,
    }
    (folder / "MANIFEST.json").write_text(json.dumps(manifest, indent=2) + "\n")

    text = [
        "Tetbury-L0TP hand-off views",
        "",
        f"{'commit':<11}{manifest['commit']}",
        f"{'made':<11}{manifest['made']}",
    ]
    for level, run in manifest["runs"].items():
        text.append(f"{'run':<11}{run['folder']}")
        text.append(f"{'':<11}{run['verdict_line']}")
    text.append(f"{'IR check':<11}{inputs['ir']['folder']}")
    text.append(f"{'':<11}{inputs['ir']['verdict']}")
    text.append(f"{'read-back':<11}{manifest['readback']['passed']} passed, {manifest['readback']['failed']} failed "
                f"({readback.name})")
    text.extend(f"{'note':<11}{note}" for note in manifest["notes"])
    text += ["", "Views", ""]
    for view in views:
        text.append(f"{view['sha256']}  {view['file']}")
        text.append(f"    {view['what']}")
        text.append(f"    from {', '.join(view['sources'])}")
        text.append(f"    run {', '.join(view['runs'])}")
    text += ["", "Read-back", ""]
    text.extend(verdicts)
    text += ["", "Timing of the views as read back", ""]
    text.extend(timing)
    (folder / "MANIFEST.txt").write_text("\n".join(text) + "\n")
    print(f"handoff manifest: {len(views)} views, commit {manifest['commit']}")
    return 0


# Bad hand-off

def command_bad(args):
    folder = Path(args.dir).resolve()
    out = Path(args.out)
    manifest = json.loads((folder / "MANIFEST.json").read_text())
    for view in manifest["views"]:
        name = view["file"]
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if name == args.remove:
            print(f"handoff-bad: {name} left out")
        elif name == args.cut:
            size = (folder / name).stat().st_size
            with open(folder / name, "rb") as source, open(target, "wb") as copy:
                copy.write(source.read(size // 2))
            print(f"handoff-bad: {name} cut from {size} to {size // 2} bytes")
        else:
            target.symlink_to(folder / name)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("inputs")
    command.add_argument("--run", action="append", required=True)
    command.add_argument("--level-dir", action="append", required=True)
    command.add_argument("--ir-dir", required=True)
    command.add_argument("--ir-scale", type=float, default=1.25)
    command.add_argument("--require-pass", type=int, default=0)
    command.add_argument("--out", required=True)
    command.add_argument("files", nargs="+")

    command = commands.add_parser("abstract")
    command.add_argument("--raw", required=True)
    command.add_argument("--shapes", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("ir")
    command.add_argument("--top", required=True)
    command.add_argument("--partition", required=True)
    command.add_argument("--ir-dir", required=True)
    command.add_argument("--run", action="append", required=True)
    command.add_argument("--rails", nargs="+", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("supply")
    command.add_argument("--upf", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--netlist", action="append", required=True)
    command.add_argument("--top", required=True)

    command = commands.add_parser("isolation")
    command.add_argument("--paths", action="store_true")
    command.add_argument("--upf", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--pg-netlist", required=True)

    command = commands.add_parser("sdc")
    command.add_argument("files", nargs="+")

    command = commands.add_parser("complete")
    command.add_argument("--dir", required=True)
    command.add_argument("views", nargs="+")

    command = commands.add_parser("verify")
    command.add_argument("--dir", required=True)
    command.add_argument("--manifest", required=True)

    command = commands.add_parser("gds")
    command.add_argument("--top", required=True)
    command.add_argument("--partition", required=True)
    command.add_argument("--copies", type=int, default=4)
    command.add_argument("--gds", action="append", required=True)
    command.add_argument("--def", dest="def_file", action="append", required=True)

    command = commands.add_parser("summary")
    command.add_argument("--out", required=True)
    command.add_argument("logs", nargs="+")

    command = commands.add_parser("manifest")
    command.add_argument("--dir", required=True)
    command.add_argument("--inputs", required=True)
    command.add_argument("--readback", required=True)
    command.add_argument("--view", action="append", required=True)

    command = commands.add_parser("bad")
    command.add_argument("--dir", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--cut", required=True)
    command.add_argument("--remove", required=True)

    args = parser.parse_args()
    return globals()[f"command_{args.command}"](args)


if __name__ == "__main__":
    sys.exit(main())
