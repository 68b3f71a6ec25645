#!/usr/bin/env python3
"""Figures of a level's layout from its DEF: threshold mix, the supply rail of every cell and, on a routed DEF,
the signal wire length on each layer.

Prints one FIGURE line per figure and a verdict per limit, writes the figures as JSON, and exits 1 if a limit
fails that signoff/pending does not list, 2 if it cannot run.
"""

import argparse
import json
import os
import re
import sys

# the floorplan check's DEF reader is shared; no bytecode is left beside it in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Layout, Report, layer_index, pending_keys  # noqa: E402

MAX_SLVT_PCT = 28.0
TOP_LAYER = {"partition": "M5", "top": "M7"}
PHYSICAL_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SLVT_CELLS = re.compile(r"_ASAP7_75t_SL$")


class InputError(Exception):
    pass


def read_supply_pins(lef_paths):
    """The power and ground pin names of every macro."""
    pins = {}
    for path in lef_paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "USE" and macro and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                pins[macro][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins


def def_sections(path):
    """The statements of the SPECIALNETS and NETS sections, each as a list of words."""
    sections = {"SPECIALNETS": [], "NETS": []}
    section = None
    statement = []
    with open(path) as reader:
        for line in reader:
            words = line.split()
            if not words:
                continue
            if words[0] in sections and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            for word in words:
                if word == ";":
                    if statement:
                        sections[section].append(statement)
                    statement = []
                elif word.endswith(";"):
                    statement.append(word[:-1])
                    sections[section].append(statement)
                    statement = []
                else:
                    statement.append(word)
    if statement:
        raise InputError(f"{path}: a statement is not closed")
    return sections


def supply_connections(statements):
    """Per supply net, the (instance, pin) pairs it names, '*' standing for every instance with that pin."""
    nets = {}
    for words in statements:
        if words[0] != "-":
            raise InputError(f"unparsed special net statement {' '.join(words[:6])}")
        net = words[1]
        connections = nets.setdefault(net, [])
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
            index += 4
    return nets


def wire_lengths(statements, units):
    """Signal wire length on each layer, in um, from the routed wires of the NETS section."""
    lengths = {}
    for words in statements:
        if words[0] != "-":
            raise InputError(f"unparsed net statement {' '.join(words[:6])}")
        index = 0
        layer = None
        point = None
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                layer = words[index + 1]
                point = None
                index += 2
                continue
            if word == "(" and layer:
                close = words.index(")", index)
                coordinates = words[index + 1:close]
                if len(coordinates) < 2:
                    raise InputError(f"unparsed point in net {words[1]}")
                x = point[0] if coordinates[0] == "*" else int(coordinates[0])
                y = point[1] if coordinates[1] == "*" else int(coordinates[1])
                if point is not None:
                    lengths[layer] = lengths.get(layer, 0.0) + (abs(x - point[0]) + abs(y - point[1])) / units
                point = (x, y)
                index = close + 1
                continue
            if word == "RECT" and layer:
                index = words.index(")", index) + 1
                point = None
                continue
            if word == "+" and index + 1 < len(words) and words[index + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layer = None
            index += 1
    return lengths


def figure(figures, name, value):
    figures[name] = value
    print(f"FIGURE {name} {value}")


def measure(arguments, figures, report):
    layout = Layout(arguments.def_path)
    if layout.die is None or not layout.components:
        raise InputError("the DEF has no die area or no components")
    supply_pins = read_supply_pins(arguments.lef)
    sections = def_sections(arguments.def_path)
    level = arguments.level

    # threshold mix
    # placed standard cells, without fill, decaps and taps
    cells = [master for master, x, y, orientation in layout.components.values()
             if master not in ("icf_partition",) and not master.startswith("fakeram") and not PHYSICAL_CELLS.match(master)]
    slvt = sum(1 for master in cells if SLVT_CELLS.search(master))
    share = 100.0 * slvt / len(cells) if cells else 0.0
    figure(figures, f"{level}_cells", len(cells))
    figure(figures, f"{level}_slvt_cells", slvt)
    figure(figures, f"{level}_slvt_share_pct", round(share, 1))
    report.item(bool(cells) and share <= MAX_SLVT_PCT, "slvt_share", f"{share:.1f}% of {len(cells)} cells (limit {MAX_SLVT_PCT}%)")

    # supply rails
    # in a partition every cell is on the supply of its power pin, which the top joins to VDD_SW; at the top
    # the partitions are on VDD_SW and every other cell on VDD
    nets = supply_connections(sections["SPECIALNETS"])
    power = {}
    ground = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            targets = layout.components if instance == "*" else [instance]
            for name in targets:
                if name not in layout.components:
                    raise InputError(f"special net {net} names {name}, which is not a component")
                use = supply_pins.get(layout.components[name][0], {}).get(pin)
                if use == "POWER":
                    power.setdefault(name, set()).add(net)
                elif use == "GROUND":
                    ground.setdefault(name, set()).add(net)
    port_nets = [net for net, connections in nets.items() if ("PIN", net) in connections]
    if level == "partition":
        intended = {name: "VDD" for name in layout.components}
    else:
        intended = {name: ("VDD_SW" if master == "icf_partition" else "VDD")
                    for name, (master, x, y, orientation) in layout.components.items()}
    wrong = []
    unpowered = []
    on_rail = {}
    for name, (master, x, y, orientation) in layout.components.items():
        if not any(use == "POWER" for use in supply_pins.get(master, {}).values()):
            if master not in supply_pins:
                raise InputError(f"no LEF macro {master}")
            continue
        found = power.get(name, set())
        if not found or not ground.get(name):
            unpowered.append(name)
        elif found != {intended[name]}:
            wrong.append(f"{name} on {'/'.join(sorted(found))}")
        else:
            on_rail[intended[name]] = on_rail.get(intended[name], 0) + 1
    for net in sorted(set(intended.values())):
        figure(figures, f"{level}_rail_{net.lower()}_instances", on_rail.get(net, 0))
    figure(figures, f"{level}_rail_wrong_instances", len(wrong))
    figure(figures, f"{level}_rail_unconnected_instances", len(unpowered))
    for item in (wrong + unpowered)[:6]:
        print(f"  off its rail: {item}")
    rails_ok = not wrong and not unpowered and all(net in port_nets for net in set(intended.values()))
    if level == "top":
        rails_ok = rails_ok and on_rail.get("VDD_SW", 0) == 8
    report.item(rails_ok, "rails", f"{len(wrong)} instances on another supply, {len(unpowered)} without one, "
                f"supply ports {' '.join(sorted(port_nets))}")

    # layer use
    # only a routed DEF has wires; the figures are signal wires, the supply grid is not counted
    if arguments.layers:
        lengths = wire_lengths(sections["NETS"], layout.units)
        if not lengths:
            raise InputError("the DEF holds no routed signal wires")
        for layer in sorted(lengths, key=layer_index):
            figure(figures, f"{level}_wire_um_{layer}", round(lengths[layer], 1))
        figure(figures, f"{level}_wire_um_total", round(sum(lengths.values()), 1))
        highest = max(lengths, key=layer_index)
        report.item(layer_index(highest) <= layer_index(TOP_LAYER[level]), "signal_layers",
                    f"signal wires up to {highest} (limit {TOP_LAYER[level]})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--layers", action="store_true", help="also wire length per layer, from a routed DEF")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()
    figures = {"def": arguments.def_path}
    try:
        report = Report("icf_partition" if arguments.level == "partition" else "silverbell_icf",
                        pending_keys(arguments.pending), "layout")
        measure(arguments, figures, report)
    except (OSError, InputError, KeyError, ValueError) as error:
        print(f"ERROR {error}")
        return 2
    with open(arguments.json, "w") as out:
        json.dump(figures, out, indent=2)
        out.write("\n")
    print(f"layout figures: {report.failed} failed, {arguments.json}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
