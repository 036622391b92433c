#!/usr/bin/env python3
# Netlist probes for the netlist benches

import argparse
import re
import sys

import netlist

PARTITIONS = 4
PARTITION_CHAINS = 4
TOP_CHAINS = {"clk": (16, 3), "axil_clk": (19, 1)}
SCAN_CHAINS = 20
# Spare flops stand ready for ECOs, on the chains like every other flop
SPARE_PREFIX = "spare_"
CLAMP = re.compile(r"^g_clamp\[(\d)\]\.u_clamp\.g_bit\[(\d+)\]\.u_and$")
HISTORY = re.compile(r"^u_history\.g_bank\[(\d)\]\.u_sram\.u_macro$")
DERANDOMIZER = re.compile(r"^u_derandomizer\.g_bank\[(\d)\]\.u_sram\.u_macro$")
READOUT = re.compile(r"^u_readout\.u_buffer\.g_buffer\[(\d)\]\.u_sram\.u_macro$")
# synthesis suffixes the register's name with its kind
HIT_MASK_FLOP = "u_sequencer.hit_mask$"
# kit model of each SRAM: core instance, array, read register, read port
SRAM_CORE = {
    "RM_IHPSG13_2P_256x32_c2_bm_bist": ("i_SRAM_2P_behavioral_bm_bist", "mem_arr", "dr_b_r", "B_DOUT"),
    "RM_IHPSG13_1P_256x64_c2_bm_bist": ("i_SRAM_1P_behavioral_bm_bist", "memory", "dr_r", "A_DOUT"),
}


# Walk a chain from its scan input, flop by flop along the scan data pins,
# and count its flops. The simulation then checks that the bits leave in
# order after that many shifts, and the counts of each clock must add up to
# its flops, so that a flop left out of every chain is still found.
def chain_length(wires, flops, start):
    following = {}
    for instance in flops:
        source = wires.trace_back(instance.net("SCD"), through_gates=False)
        following.setdefault(source, []).append(instance)
    net = wires.find(start)
    length = 0
    seen = set()
    while net in following:
        if len(following[net]) != 1:
            fail(f"chain from {start}: {len(following[net])} flops take their scan data from {net}")
        instance = following[net][0]
        if instance.name in seen:
            fail(f"chain from {start} loops at {instance.name}")
        seen.add(instance.name)
        length += 1
        net = wires.find(instance.net("Q"))
    return length


# Follow a net back through buffers and inverters to the pin that drives it,
# and say whether the path inverts. A register that resets to 1 is built
# from a flop that resets to 0 with an inverter behind it, so its Q pin
# carries the inverse of the register.
def driving_pin(wires, net):
    inverted = False
    net = wires.find(net)
    for _ in range(256):
        found = wires.driver.get(net)
        if found is None:
            break
        instance, pin = found
        if not (netlist.PASS_CELLS.match(instance.master) and pin == netlist.pass_output(instance)):
            return instance.name, pin, inverted
        inverted ^= bool(netlist.INVERTERS.match(instance.master))
        net = wires.find(instance.net("A"))
    return net, None, inverted


# A spare flop that an ECO has put to use drives a load from Q or Q_N
def spare_in_use(wires, instance):
    nets = [instance.net(pin) for pin in ("Q", "Q_N") if instance.net(pin)]
    return any(wires.loads.get(wires.find(net)) for net in nets)


def fail(message):
    print(f"probes: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Write the netlist probes of the netlist benches")
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--partition", required=True, help="partition netlist")
    parser.add_argument("--out", required=True, help="SystemVerilog include to write")
    args = parser.parse_args()

    modules = netlist.read(args.top)
    modules.update(netlist.read(args.partition))
    if "l0tp" not in modules or "l0tp_partition" not in modules:
        fail("both l0tp and l0tp_partition must be defined")
    top = modules["l0tp"]
    partition = modules["l0tp_partition"]
    pins_of = netlist.output_pins(modules)

    # count flops by clock port, which sets the chain lengths
    lengths = [0] * SCAN_CHAINS
    partition_wires = netlist.Connectivity(partition, pins_of)
    partition_clocks = {}
    partition_flops = [instance for instance in partition.instances.values() if instance.is_flop()]
    for instance in partition_flops:
        clock = partition_wires.trace_back(instance.net("CLK"))
        partition_clocks[clock] = partition_clocks.get(clock, 0) + 1
    if set(partition_clocks) != {"clk"}:
        fail(f"partition flops on clocks {partition_clocks}, expected clk alone")
    partition_lengths = [chain_length(partition_wires, partition_flops, f"scan_in[{chain}]")
                         for chain in range(PARTITION_CHAINS)]
    if sum(partition_lengths) != partition_clocks["clk"]:
        fail(f"partition chains hold {sum(partition_lengths)} flops of {partition_clocks['clk']}")
    for p in range(PARTITIONS):
        for chain, length in enumerate(partition_lengths):
            lengths[PARTITION_CHAINS * p + chain] = length

    top_wires = netlist.Connectivity(top, pins_of)
    top_flops = sorted(name for name, instance in top.instances.items()
                       if instance.is_flop() and not name.startswith(SPARE_PREFIX))
    chain_flops = sorted(name for name, instance in top.instances.items() if instance.is_flop())
    top_clocks = {}
    for name in chain_flops:
        clock = top_wires.trace_back(top.instances[name].net("CLK"))
        top_clocks[clock] = top_clocks.get(clock, 0) + 1
    if set(top_clocks) != set(TOP_CHAINS):
        fail(f"top flops on clocks {top_clocks}, expected {sorted(TOP_CHAINS)}")
    top_flop_instances = [top.instances[name] for name in chain_flops]
    for clock, (first, count) in TOP_CHAINS.items():
        for chain in range(first, first + count):
            lengths[chain] = chain_length(top_wires, top_flop_instances, f"scan_in[{chain}]")
        if sum(lengths[first:first + count]) != top_clocks[clock]:
            fail(f"{clock} chains hold {sum(lengths[first:first + count])} flops of {top_clocks[clock]}")

    # Watch every top flop, then the spare flops in use. The spares go last
    # because the power cycle reports only the first few unknown flops.
    spare_flops = sorted(name for name, instance in top.instances.items()
                         if instance.is_flop() and name.startswith(SPARE_PREFIX)
                         and spare_in_use(top_wires, instance))
    watched_flops = top_flops + spare_flops

    # find the clamps, one for each partition output bit, the partitions and the SRAMs
    outputs = sorted(name for name, (direction, _) in partition.ports.items() if direction == "output")
    output_bits = 0
    for port in outputs:
        width = partition.ports[port][1]
        output_bits += 1 if width is None else abs(width[0] - width[1]) + 1
    clamps = [[None] * output_bits for _ in range(PARTITIONS)]
    for name in top.instances:
        match = CLAMP.match(name)
        if match:
            p, bit = int(match.group(1)), int(match.group(2))
            clamps[p][bit] = name
    for p in range(PARTITIONS):
        missing = [bit for bit, name in enumerate(clamps[p]) if name is None]
        if missing:
            fail(f"partition {p}: no clamp cell for bits {missing[:8]}")
        if top.instances.get(f"u_partition{p}") is None:
            fail(f"no instance u_partition{p}")

    srams = []
    for name, instance in partition.instances.items():
        for pattern, offset in ((HISTORY, 0), (DERANDOMIZER, 3)):
            match = pattern.match(name)
            if match:
                srams.append((offset + int(match.group(1)), name, instance.master))
    if sorted(index for index, _, _ in srams) != list(range(5)):
        fail(f"partition SRAMs found: {sorted(name for _, name, _ in srams)}")
    memories = [None] * 22
    for p in range(PARTITIONS):
        for index, name, master in srams:
            memories[5 * p + index] = (f"u_partition{p}.{netlist.escaped(name)}", master)
    for name, instance in top.instances.items():
        match = READOUT.match(name)
        if match:
            memories[20 + int(match.group(1))] = (netlist.escaped(name), instance.master)
    if None in memories:
        fail("readout buffer SRAMs not found")

    # the sequencer's hit_mask register, the one source of every partition's hit_mask pin
    hit_mask_sources = {driving_pin(top_wires, top.instances[f"u_partition{p}"].net("hit_mask"))
                        for p in range(PARTITIONS)}
    hit_mask_name, hit_mask_pin, hit_mask_inverted = next(iter(hit_mask_sources))
    if len(hit_mask_sources) == 1 and str(hit_mask_name).startswith(HIT_MASK_FLOP) and hit_mask_pin in ("Q", "Q_N"):
        hit_mask_probe = f"{'~' if hit_mask_inverted else ''}dut.{netlist.escaped(hit_mask_name)}.{hit_mask_pin}"
        print(f"probes: hit_mask from {hit_mask_name} pin {hit_mask_pin}{', inverted' if hit_mask_inverted else ''}")
    else:
        hit_mask_probe = "1'bx"
        sources = sorted(str(source) for source in hit_mask_sources)
        print(f"probes: partition hit_mask pins driven by {sources}, not by {HIT_MASK_FLOP} alone")

    # write the include
    lines = [
        "// Netlist probes, generated by tests/netsim/probes.py",
        "",
        f"localparam int PROBE_CHAIN_LENGTH [{SCAN_CHAINS}] = '{{{', '.join(str(n) for n in lengths)}}};",
        f"localparam int PROBE_CLAMP_BITS = {output_bits};",
        f"localparam int PROBE_FLOPS = {len(watched_flops)};",
        f"localparam int PROBE_SRAMS = {len(memories)};",
        "",
        "wire [PROBE_CLAMP_BITS-1:0] probe_clamp_enable [4];",
        "wire [PROBE_CLAMP_BITS-1:0] probe_clamp_input [4];",
        "wire [3:0] probe_partition_reset_n;",
        "wire [PROBE_FLOPS-1:0] probe_flop;",
        "wire [PROBE_SRAMS-1:0] probe_sram_bist;",
        "wire probe_hit_mask;",
        "",
        f"assign probe_hit_mask = {hit_mask_probe};",
    ]
    for p in range(PARTITIONS):
        for bit, name in enumerate(clamps[p]):
            if "B" in top.instances[name].pins:
                lines.append(f"assign probe_clamp_enable[{p}][{bit}] = dut.{netlist.escaped(name)}.B;")
            else:
                print(f"probes: clamp {name} is a {top.instances[name].master}, with no enable")
                lines.append(f"assign probe_clamp_enable[{p}][{bit}] = 1'bx;")
            lines.append(f"assign probe_clamp_input[{p}][{bit}] = dut.{netlist.escaped(name)}.A;")
        lines.append(f"assign probe_partition_reset_n[{p}] = dut.u_partition{p}.rst_n;")
    for index, name in enumerate(watched_flops):
        lines.append(f"assign probe_flop[{index}] = dut.{netlist.escaped(name)}.Q;")
    for index, (path, _) in enumerate(memories):
        lines.append(f"assign probe_sram_bist[{index}] = dut.{path}.A_BIST_EN;")

    lines += ["", "localparam string PROBE_FLOP_NAME [PROBE_FLOPS] = '{"]
    lines += [f'  "{name}"{"," if i + 1 < len(watched_flops) else ""}' for i, name in enumerate(watched_flops)]
    lines += ["};", ""]

    lines += ["localparam string PROBE_SRAM_NAME [PROBE_SRAMS] = '{"]
    lines += [f'  "{path.replace(chr(92), "").strip()}"{"," if i + 1 < len(memories) else ""}'
              for i, (path, _) in enumerate(memories)]
    lines += ["};", ""]

    lines += ["// Hold read data bit 3 of an SRAM at 0",
              "task automatic probe_stick_sram(int index);",
              "  case (index)"]
    for index, (path, master) in enumerate(memories):
        port = SRAM_CORE[master][3]
        lines.append(f"    {index}: force dut.{path}.{port}[3] = 1'b0;")
    lines += ["  endcase", "endtask", ""]

    lines += ["// Force every partition output unknown, or release them all",
              "task automatic probe_float_outputs();"]
    lines += [f"  force dut.u_partition{p}.{port} = 'x;" for p in range(PARTITIONS) for port in outputs]
    lines += ["endtask", "", "task automatic probe_release_outputs();"]
    lines += [f"  release dut.u_partition{p}.{port};" for p in range(PARTITIONS) for port in outputs]
    lines += ["endtask", ""]

    lines += ["// Lose the contents of a partition's SRAMs",
              "task automatic probe_lose_srams(int p);",
              "  case (p)"]
    for p in range(PARTITIONS):
        lines.append(f"    {p}: begin")
        for index, name, master in sorted(srams):
            core, array, output, _ = SRAM_CORE[master]
            path = f"dut.u_partition{p}.{netlist.escaped(name)}.{core}"
            lines.append(f"      for (int a = 0; a < 256; a++) {path}.{array}[a] = 'x;")
            lines.append(f"      {path}.{output} = 'x;")
        lines.append("    end")
    lines += ["  endcase", "endtask", ""]

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"probes: chains {lengths}")
    print(f"probes: {len(top_flops)} top flops ({top_clocks}), {len(spare_flops)} spare flops in use, "
          f"{partition_clocks['clk']} a partition, {output_bits} clamps a partition, {len(memories)} SRAMs")


if __name__ == "__main__":
    main()
