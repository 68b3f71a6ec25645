#!/usr/bin/env python3
"""Chain table and run-time netlists for the scan shift simulation of one level.

Exits 2 when an input is missing or a line of it cannot be read, 1 when the chains do not match the netlist.
"""

import argparse
import os
import random
import re
import sys

CHAINS_PER_PARTITION = 8
PARTITIONS = 8
CHAIN_HEADER = ["chain", "position", "instance", "cell", "inversions_at_scan_input"]

# registers that hold the rail state, sequencer and band copies; in shift they must pass through the
# values that a reset leaves, which are those of the OFF state
RAIL_REGISTERS = re.compile(
    r"^(u_rail_sequencer\.(state\[\d+\]|open_lead_q|open_q|reset_q|run_q|sleep_q|acknowledge_q|acknowledge_port)"
    r"|gen_boundary\[\d+\]\.u_boundary\.(band_open_q|fill_open_q\[\d+\]|fetch_open_q|data_open_q\[\d+\]|open_q"
    r"|reset_q|run_q|sleep_q|band_rst_n))\$")

# cells passed on the way between a top port and a partition pin
FOLLOW_CELLS = {"BUF": 0, "HB": 0, "INV": 1, "CKINV": 1, "AND2": 0}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


class InputError(Exception):
    pass


def read_chains(path):
    """Returns {port index: (flops, inversions at the scan output)}; flops are (instance, cell, inversions)."""
    if not os.path.isfile(path):
        raise InputError(f"no chain file {path}")
    chains = {}
    ends = {}
    clocks = {}
    lines = open(path).read().splitlines()
    header = lines[0].split("\t") if lines else []
    if header not in (CHAIN_HEADER, CHAIN_HEADER + ["clock"]):
        raise InputError(f"{path}: first line is not the chain header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header) or not fields[0].isdigit() or not fields[4].isdigit():
            raise InputError(f"{path}:{number}: unparsed line: {line!r}")
        chain = int(fields[0])

        # a top chain file names each chain's clock, which must not change along it
        if len(fields) == 6 and clocks.setdefault(chain, fields[5]) != fields[5]:
            raise InputError(f"{path}:{number}: chain {chain} changes from clock {clocks[chain]} to {fields[5]}")
        fields = fields[:5]
        if fields[1] == "end":
            match = re.fullmatch(r"scan_out\[(\d+)\]", fields[2])
            if not match or chain in ends:
                raise InputError(f"{path}:{number}: unparsed end line: {line!r}")
            ends[chain] = (int(match.group(1)), int(fields[4]))
            continue
        if not fields[1].isdigit() or chain in ends:
            raise InputError(f"{path}:{number}: unparsed line: {line!r}")
        flops = chains.setdefault(chain, [])
        if int(fields[1]) != len(flops) + 1:
            raise InputError(f"{path}:{number}: position {fields[1]} follows {len(flops)}")
        flops.append((fields[2], fields[3], int(fields[4])))
    if set(chains) != set(ends):
        raise InputError(f"{path}: chains without an end line: {sorted(set(chains) ^ set(ends))}")
    table = {}
    for chain, flops in chains.items():
        port, inversions = ends[chain]
        if port in table:
            raise InputError(f"{path}: two chains end at scan_out[{port}]")
        table[port] = (flops, inversions)
    return table


def strip_physical(source, target):
    """Copies a netlist without the cells that have no connections (fill, taps, decaps)."""
    if not os.path.isfile(source):
        raise InputError(f"no netlist {source}")
    dropped = 0
    empty = re.compile(r"^\s*[A-Za-z_]\w*\s+\\?\S+\s*\(\s*\)\s*;\s*$")
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if empty.match(line):
                dropped += 1
                continue
            writer.write(line)
    return dropped


def split_connections(text):
    """Parses '.PIN(expression), ...' into (pin, expression) pairs, escaped names included."""
    pairs = []
    index = 0
    while True:
        start = text.find(".", index)
        if start < 0:
            return pairs
        open_at = text.index("(", start)
        pin = text[start + 1:open_at].strip()
        depth = 0
        position = open_at
        while True:
            character = text[position]
            if character == "\\":
                while not text[position].isspace():
                    position += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        pairs.append((pin, text[open_at + 1:position].strip()))
        index = position + 1


def expression_bits(expression):
    """Net names of an expression, most significant bit first."""
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in re.findall(r"\\\S+|[^,{}\s]+", expression[1:-1]):
            bits.append(part.lstrip("\\"))
        return bits
    return [expression.lstrip("\\").strip()]


class Netlist:
    """Connections of a flat netlist: each net's pins as (instance, pin, bit)."""

    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.assigns = {}
        text = open(path).read()
        body = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*)\bendmodule", text, re.S)
        if not body:
            raise InputError(f"{path}: no module")
        for statement in body.group(1).split(";"):
            statement = statement.strip()
            if not statement or re.match(r"(input|output|inout|wire)\b", statement):
                continue
            if statement.startswith("assign"):
                match = re.fullmatch(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)", statement)
                if not match:
                    raise InputError(f"{path}: unparsed assignment {statement[:80]!r}")
                self.assigns.setdefault(match.group(2).lstrip("\\"), []).append(match.group(1).lstrip("\\"))
                continue
            match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise InputError(f"{path}: unparsed statement {statement[:80]!r}")
            cell, instance = match.group(1), match.group(2).lstrip("\\")
            self.cells[instance] = cell
            for pin, expression in split_connections(match.group(3)):
                bits = expression_bits(expression)
                for offset, net in enumerate(bits):
                    bit = len(bits) - 1 - offset if len(bits) > 1 else None
                    self.pins.setdefault(net, []).append((instance, pin, bit))


def output_index(netlist):
    """Each instance's Y net, so that follow() need not search every net."""
    index = {}
    for net, connections in netlist.pins.items():
        for instance, pin, bit in connections:
            if pin == "Y":
                index[instance] = net
    return index


def boundary_segments(netlist):
    """Inversions from each top scan_in port to its partition pin, and from each partition scan_out pin to its port."""
    outputs = output_index(netlist)

    def walk(net, inversions, is_end, seen):
        if net in seen:
            return []
        seen.add(net)
        found = []
        end = is_end(net, None, None, None)
        if end is not None:
            return [(end, inversions)]
        for target in netlist.assigns.get(net, []):
            found += walk(target, inversions, is_end, seen)
        for instance, pin, bit in netlist.pins.get(net, []):
            if pin in OUTPUT_PINS:
                continue
            end = is_end(net, instance, pin, bit)
            if end is not None:
                found.append((end, inversions))
                continue
            cell = netlist.cells[instance]
            if re.match(r"u_partition\d$", instance):
                continue
            kind = next((prefix for prefix in FOLLOW_CELLS if cell.startswith(prefix)), None)
            if kind is None or instance not in outputs:
                raise InputError(f"the scan path at net {net} reaches {cell} {instance}.{pin}")
            found += walk(outputs[instance], inversions + FOLLOW_CELLS[kind], is_end, seen)
        return found

    segments = {}
    for partition in range(PARTITIONS):
        instance = f"u_partition{partition}"
        if netlist.cells.get(instance) != "icf_partition":
            raise InputError(f"the top netlist has no partition {instance}")
        for chain in range(CHAINS_PER_PARTITION):
            port = CHAINS_PER_PARTITION * partition + chain

            def at_partition_pin(net, inst, pin, bit, instance=instance, chain=chain):
                if inst == instance and pin == "scan_in" and bit == chain:
                    return "pin"
                return None

            ends = walk(f"scan_in[{port}]", 0, at_partition_pin, set())
            if len(ends) != 1:
                raise InputError(f"scan_in[{port}] reaches {len(ends)} partition scan inputs, not {instance} scan_in[{chain}]")
            inward = ends[0][1]

            start = [net for net, connections in netlist.pins.items()
                     if (instance, "scan_out", chain) in connections]
            if len(start) != 1:
                raise InputError(f"{instance} scan_out[{chain}] is not connected once")

            def at_port(net, inst, pin, bit, port=port):
                return "port" if inst is None and net == f"scan_out[{port}]" else None

            ends = walk(start[0], 0, at_port, set())
            if len(ends) != 1:
                raise InputError(f"{instance} scan_out[{chain}] reaches {len(ends)} scan outputs, not scan_out[{port}]")
            segments[port] = (inward, ends[0][1])
    return segments


def check_cells(flops, netlist_cells, label):
    """Every chain entry must be an instance of the netlist with the same cell."""
    for instance, cell, inversions in flops:
        found = netlist_cells.get(instance)
        if found is None:
            raise InputError(f"{label}: {instance} is not in the netlist")
        if found != cell:
            raise InputError(f"{label}: {instance} is {found} in the netlist, {cell} in the chain file")


def instance_cells(path):
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def sv_name(instance):
    return "\\" + instance + " "


def scan_port_count(path):
    match = re.search(r"\binput\s+\[(\d+):0\]\s+scan_in\s*;", open(path).read())
    if not match:
        raise InputError(f"{path}: no scan_in port")
    return int(match.group(1)) + 1


def write_table(path, ports, count, flops, rail, seed, level):
    longest = max(length for length, invert in ports.values())
    off_cycle = longest
    cycles = 2 * longest + 1
    generator = random.Random(seed)
    with open(path, "w") as out:
        out.write(f"// written by scripts/scan_shift_setup.py for the {level}, seed {seed}\n")
        out.write(f"localparam int SCAN_PORTS = {count};\n")
        out.write(f"localparam int SCAN_CYCLES = {cycles};\n")
        out.write(f"localparam int SCAN_OFF_CYCLE = {off_cycle};\n")
        lengths = ", ".join(str(ports.get(port, (0, 0))[0]) for port in range(count))
        inverts = ", ".join(str(ports.get(port, (0, 0))[1] % 2) for port in range(count))
        out.write(f"localparam int SCAN_LENGTH [SCAN_PORTS] = '{{{lengths}}};\n")
        out.write(f"localparam bit SCAN_INVERT [SCAN_PORTS] = '{{{inverts}}};\n")
        patterns = []
        for port in range(count):
            bits = "".join(str(generator.getrandbits(1)) for _ in range(cycles))
            patterns.append(f"{cycles}'b{bits}")
        out.write("localparam bit [SCAN_CYCLES:1] SCAN_PATTERN [SCAN_PORTS] = '{\n  " + ",\n  ".join(patterns) + "};\n")
        # every flop of every chain, in the order of the concatenation, with the port, position and
        # inversions that the chain file gives it
        out.write(f"localparam int SCAN_FLOPS = {len(flops)};\n")
        out.write("localparam int FLOP_PORT [SCAN_FLOPS] = '{" + ", ".join(str(f[1]) for f in flops) + "};\n")
        out.write("localparam int FLOP_POSITION [SCAN_FLOPS] = '{" + ", ".join(str(f[2]) for f in flops) + "};\n")
        out.write("localparam bit FLOP_PARITY [SCAN_FLOPS] = '{" + ", ".join(str(f[3] % 2) for f in flops) + "};\n")
        out.write("localparam string FLOP_NAME [SCAN_FLOPS] = '{" + ", ".join(f'"{f[0]}"' for f in flops) + "};\n")
        out.write("`define SCAN_FLOP_QN {" + ", ".join(f"{f[4]}.QN" for f in flops) + "}\n")
        out.write(f"localparam int RAIL_FLOPS = {len(rail)};\n")
        if rail:
            out.write("localparam int RAIL_PORT [RAIL_FLOPS] = '{" + ", ".join(str(r[1]) for r in rail) + "};\n")
            out.write("localparam int RAIL_POSITION [RAIL_FLOPS] = '{" + ", ".join(str(r[2]) for r in rail) + "};\n")
            out.write("localparam bit RAIL_PARITY [RAIL_FLOPS] = '{" + ", ".join(str(r[3] % 2) for r in rail) + "};\n")
            out.write("localparam string RAIL_NAME [RAIL_FLOPS] = '{" + ", ".join(f'"{r[0]}"' for r in rail) + "};\n")
            probes = ", ".join(f"dut.{sv_name(r[0])}.QN" for r in rail)
            out.write(f"`define SCAN_RAIL_QN {{{probes}}}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--chains", required=True, help="the level's chain file")
    parser.add_argument("--partition-netlist", help="top only: the partition's netlist")
    parser.add_argument("--partition-chains", help="top only: the partition's chain file")
    parser.add_argument("--out", required=True, help="folder for the table and the netlist copies")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    # a top whose own chains are not stitched yet can be run by hand with --chains none: its partition chains
    # are shifted through the top, and the bench fails on every port without a chain
    without_top_chains = arguments.level == "top" and arguments.chains == "none"
    try:
        chains = {} if without_top_chains else read_chains(arguments.chains)
        netlist_copy = os.path.join(arguments.out, f"{arguments.level}.v")
        dropped = strip_physical(arguments.netlist, netlist_copy)
        cells = instance_cells(netlist_copy)
        ports = {}
        probes = []
        for port, (flops, inversions) in sorted(chains.items()):
            for position, (instance, cell, before) in enumerate(flops, start=1):
                probes.append((instance, port, position, before, "dut." + sv_name(instance)))
        for port, (flops, inversions) in chains.items():
            check_cells(flops, cells, f"chain to scan_out[{port}]")
            if not flops:
                raise InputError(f"the chain to scan_out[{port}] holds no flop")
            ports[port] = (len(flops), inversions)
        print(f"scan setup: {arguments.level} netlist without {dropped} unconnected cells, "
              f"{len(chains)} chains of {sum(p[0] for p in ports.values())} flops")

        rail = []
        on_chain = {flop[0]: (port, position + 1, flop[2])
                    for port, (flops, inversions) in chains.items() for position, flop in enumerate(flops)}
        if arguments.level == "top":
            if not arguments.partition_netlist or not arguments.partition_chains:
                raise InputError("the top needs the partition's netlist and chain file")
            partition_chains = read_chains(arguments.partition_chains)
            partition_copy = os.path.join(arguments.out, "partition.v")
            strip_physical(arguments.partition_netlist, partition_copy)
            partition_cells = instance_cells(partition_copy)
            if sorted(partition_chains) != list(range(CHAINS_PER_PARTITION)):
                raise InputError(f"the partition chain file ends at scan_out {sorted(partition_chains)}")
            segments = boundary_segments(Netlist(netlist_copy))
            for port, (inward, outward) in sorted(segments.items()):
                if port in ports:
                    raise InputError(f"scan_out[{port}] is both a top chain and a partition chain")
                flops, inversions = partition_chains[port % CHAINS_PER_PARTITION]
                check_cells(flops, partition_cells, f"partition chain {port % CHAINS_PER_PARTITION}")
                ports[port] = (len(flops), inward + inversions + outward)
                for position, (name, cell, before) in enumerate(flops, start=1):
                    probes.append((f"u_partition{port // CHAINS_PER_PARTITION}.{name}", port, position, inward + before,
                                   f"dut.u_partition{port // CHAINS_PER_PARTITION}." + sv_name(name)))
            for instance, cell in sorted(cells.items()):
                if RAIL_REGISTERS.match(instance) and re.match(r"(SDFH|DFFHQN)x", cell):
                    port, position, inversions = on_chain.get(instance, (-1, 0, 0))
                    rail.append((instance, port, position, inversions))
            if not rail:
                raise InputError("no rail sequencer or band register found in the top netlist")
            print(f"scan setup: {len(rail)} rail registers, {sum(1 for r in rail if r[1] >= 0)} of them on chains")

        count = scan_port_count(netlist_copy)
        missing = [port for port in range(count) if port not in ports]
        for port in missing:
            print(f"FAIL scan_out[{port}]: no chain ends there")
        write_table(os.path.join(arguments.out, "scan_shift_chains.svh"), ports, count, probes, rail, arguments.seed,
                    arguments.level)
        if missing and not without_top_chains:
            return 1
    except InputError as error:
        print(f"ERROR {error}")
        return 2
    except OSError as error:
        print(f"ERROR {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
