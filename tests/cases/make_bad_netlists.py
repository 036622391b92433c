#!/usr/bin/env python3
# Faulty netlists for the netlist benches

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "netsim"))

import netlist  # noqa: E402

SCAN_CHAIN_PORT = "scan_in[2]"
UNRESET = re.compile(r"^u_sequencer\.current\[\d\]")
UNCLAMPED_PARTITION = "u_partition1"
UNCLAMPED_PIN = "energy_bus[56]"
LANES_COMPLETE = re.compile(r"^u_primitive_gate\.lanes_complete\$")


def statement(text, name):
    """Start and end of an instance statement in the netlist text"""
    match = re.search(r"^ *\S+ +" + re.escape(netlist.escaped(name)) + r" *\(", text, flags=re.M)
    if match is None:
        sys.exit(f"make_bad_netlists: instance {name} not found")
    end = text.index(");", match.end()) + 2
    return match.start(), end


def reconnect(text, name, pin, net):
    start, end = statement(text, name)
    replacement = f".{pin}({netlist.net_text(net)})"
    body, count = re.subn(r"\." + pin + r"\([^)]*\)", lambda match: replacement, text[start:end])
    if count != 1:
        sys.exit(f"make_bad_netlists: pin {pin} of {name} not found")
    return text[:start] + body + text[end:]


def scan_successor(wires, net):
    """First flop whose scan data comes from net, through buffers"""
    pending = [wires.find(net)]
    while pending:
        current = pending.pop()
        for instance, pin in wires.loads.get(current, []):
            if pin == "SCD":
                return instance
            if pin == "A" and netlist.PASS_CELLS.match(instance.master):
                pending.append(wires.find(instance.net(netlist.pass_output(instance))))
    return None


# The second flop of partition chain 2 takes its scan data from the chain's
# input, so the first flop drops out of all four partitions' chain 2
def bad_scan(partition_path, modules, out):
    partition = modules["l0tp_partition"]
    wires = netlist.Connectivity(partition, netlist.output_pins(modules))
    first = scan_successor(wires, SCAN_CHAIN_PORT)
    second = scan_successor(wires, first.net("Q")) if first else None
    if second is None:
        sys.exit("make_bad_netlists: chain 2 of the partition not found")
    with open(partition_path) as handle:
        text = handle.read()
    text = reconnect(text, second.name, "SCD", first.net("SCD"))
    with open(out, "w") as handle:
        handle.write(text)
    print(f"{out}: {first.name} left out of partition chain 2")


# The sequencer's state flops lose their reset, so it leaves reset unknown
def bad_reset(top_path, modules, out):
    top = modules["l0tp"]
    names = sorted(name for name, instance in top.instances.items() if instance.is_flop() and UNRESET.match(name))
    if not names:
        sys.exit("make_bad_netlists: no sequencer state flops")
    with open(top_path) as handle:
        text = handle.read()
    for name in names:
        text = reconnect(text, name, "RESET_B", "bad_reset_high")
    text = add_tie(text)
    with open(out, "w") as handle:
        handle.write(text)
    print(f"{out}: reset pins tied high on {', '.join(names)}")


def add_tie(text, net="bad_reset_high"):
    first_wire = re.search(r"^ wire ", text, flags=re.M).start()
    text = text[:first_wire] + f" wire {net};\n" + text[first_wire:]
    end = text.rindex("endmodule")
    return text[:end] + f" sg13g2_tiehi {net}_tie (.L_HI({net}));\n" + text[end:]


# The primitive gate's flag that all lanes are complete again loads 1 in
# every cycle, so primitive_valid is no longer held low after the clamps open
# or while hit_mask masks the windows
def bad_valid(top_path, modules, out):
    top = modules["l0tp"]
    names = sorted(name for name, instance in top.instances.items() if instance.is_flop() and LANES_COMPLETE.match(name))
    if len(names) != 1:
        sys.exit(f"make_bad_netlists: {len(names)} lanes_complete flops in the primitive gate, 1 expected")
    with open(top_path) as handle:
        text = handle.read()
    text = reconnect(text, names[0], "D", "bad_valid_high")
    text = add_tie(text, "bad_valid_high")
    with open(out, "w") as handle:
        handle.write(text)
    print(f"{out}: data pin of {names[0]} tied high")


# The clamp on the hit bit of partition 1's channel 2 becomes a buffer, so a
# switched-off partition drives the sectors
def bad_clamp(top_path, modules, out):
    top = modules["l0tp"]
    wires = netlist.Connectivity(top, netlist.output_pins(modules))
    target = None
    for name, instance in top.instances.items():
        if name.startswith("g_clamp[") and instance.master.startswith("sg13g2_and2"):
            driver = wires.driver.get(wires.trace_back(instance.net("A")))
            if driver and driver[0].name == UNCLAMPED_PARTITION and driver[1] == UNCLAMPED_PIN:
                target = name
    if target is None:
        sys.exit(f"make_bad_netlists: no clamp on {UNCLAMPED_PARTITION}.{UNCLAMPED_PIN}")
    with open(top_path) as handle:
        text = handle.read()
    start, end = statement(text, target)
    body = re.sub(r"^ *sg13g2_and2_\d", " sg13g2_buf_1", text[start:end])
    body = re.sub(r"\.B\([^)]*\),\s*", "", body)
    with open(out, "w") as handle:
        handle.write(text[:start] + body + text[end:])
    print(f"{out}: clamp {target} on {UNCLAMPED_PARTITION}.{UNCLAMPED_PIN} replaced by a buffer")


def main():
    parser = argparse.ArgumentParser(description="Write netlists with one known fault each")
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--partition", required=True, help="partition netlist")
    parser.add_argument("--out", required=True, help="folder for the faulty netlists")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    modules = netlist.read(args.top)
    modules.update(netlist.read(args.partition))
    bad_scan(args.partition, modules, os.path.join(args.out, "bad_scan_partition.v"))
    bad_reset(args.top, modules, os.path.join(args.out, "bad_reset_top.v"))
    bad_clamp(args.top, modules, os.path.join(args.out, "bad_clamp_top.v"))
    bad_valid(args.top, modules, os.path.join(args.out, "bad_valid_top.v"))


if __name__ == "__main__":
    main()
