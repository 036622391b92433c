#!/usr/bin/env python3
# Bad top netlists for the isolation read-back

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import handoff  # noqa: E402

PARTITION = "l0tp_partition"
CLAMP = re.compile(r"^sg13g2_and2_\d+$")
BUFFER_CELL = "sg13g2_buf_1"
BUFFER = "isolation_bad_buffer"
NET = "isolation_bad_net"


def first_clamped_output(netlist, lefs):
    # The first partition output, by instance and pin, that drives a clamp
    directions = handoff.lef_directions(lefs)
    _, instances, drivers, loads = handoff.netlist_nets(netlist, directions)
    outputs = sorted((driver, net) for net, driver in drivers.items()
                     if driver[0] != "port" and instances[driver[0]][0] == PARTITION)
    for (instance, pin), net in outputs:
        for load, load_pin in loads.get(net, []):
            if CLAMP.match(instances[load][0]):
                return f"{instance}/{pin}", load, load_pin
    raise SystemExit(f"bad isolation: no partition output of {netlist} drives a clamp")


def statement_span(text, instance):
    # Start and end of the instance's statement, its name escaped or plain
    for name in (f"\\{instance} ", f"{instance} "):
        match = re.search(r"^\s*\S+\s+" + re.escape(name) + r"\s*\(", text, re.M)
        if match:
            return match.start(), text.index(";", match.end()) + 1
    raise SystemExit(f"bad isolation: no instance {instance}")


def insert_buffer(source, target, clamp, pin):
    text = open(source).read()
    start, end = statement_span(text, clamp)
    statement = text[start:end]
    connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(\s*([^()]*?)\s*\)")
    match = connection.search(statement)
    if not match:
        raise SystemExit(f"bad isolation: {clamp} has no pin {pin} in {source}")
    net = match.group(1)
    statement = statement[:match.start()] + f".{pin}({NET})" + statement[match.end():]

    # The buffer takes the clamp's own supply pins, where the netlist has them
    supplies = "".join(f",\n    .{supply}({value})" for supply, value in
                       re.findall(r"\.\s*(VDD|VSS)\s*\(\s*([^()]*?)\s*\)", statement))
    buffer = f" {BUFFER_CELL} {BUFFER} (.A({net}),\n    .X({NET}){supplies});\n"

    # Declare the new net with the others, and put the buffer at the module's end
    first_wire = re.search(r"^\s*wire\s", text, re.M)
    if not first_wire:
        raise SystemExit(f"bad isolation: no wire declaration in {source}")
    finish = text.rindex("endmodule")
    text = (text[:first_wire.start()] + f" wire {NET};\n" + text[first_wire.start():start]
            + statement + text[end:finish] + buffer + text[finish:])
    open(target, "w").write(text)
    return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the top's final netlist")
    parser.add_argument("--pg-netlist", required=True, help="the same netlist with supply pins")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, SRAM and partition LEF views")
    parser.add_argument("--out", required=True, help="folder for the bad netlists")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    output, clamp, pin = first_clamped_output(args.netlist, args.lef)
    for source, name in ((args.netlist, "final.v"), (args.pg_netlist, "final.pg.v")):
        net = insert_buffer(source, os.path.join(args.out, name), clamp, pin)
        print(f"bad isolation: {name}, {BUFFER} ({BUFFER_CELL}) on net {net} into {clamp}/{pin}")
    print(f"bad isolation: buffer between {output} and its clamp")


if __name__ == "__main__":
    main()
