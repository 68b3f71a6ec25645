#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets of the specification.

Prints one line per item (PASS or FAIL, key, figure) and exits 1 if any item fails, 2 if it cannot run.
"""

import argparse
import json
import re
import sys

# targets from the specification
PARTITION_UTILIZATION_PCT = (60.0, 66.0)
MAX_CHANNEL_UM = 12.0
DIE_ASPECT = (3.2, 3.8)
STRIP_UM = (6.0, 12.0)
PARTITION_TOP_LAYER = "M5"
TOP_TOP_LAYER = "M7"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
CHAINS_PER_PARTITION = 8
TOP_SCAN_PORTS = 73


class Layout:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.regions = {}
        self.read(path)

    def read(self, path):
        section = None
        current_pin = None
        text = open(path).read()
        statements = text.split(";")
        for statement in statements:
            words = statement.split()
            if not words:
                continue
            # an END line has no semicolon, so it heads the next statement
            while words and words[0] == "END":
                section = None
                words = words[2:]
            if not words:
                continue
            if words[0] == "UNITS":
                self.units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+", statement)]
                self.die = [n / self.units for n in numbers[:4]]
            elif words[0] in ("COMPONENTS", "PINS", "REGIONS", "NETS", "SPECIALNETS", "GROUPS"):
                section = words[0]
                continue
            if section == "COMPONENTS" and words[0] == "-":
                name = words[1].replace("\\", "")
                master = words[2]
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                if place:
                    x = int(place.group(2)) / self.units
                    y = int(place.group(3)) / self.units
                    self.components[name] = (master, x, y, place.group(4))
                else:
                    self.components[name] = (master, None, None, None)
            elif section == "PINS" and words[0] == "-":
                name = words[1].replace("\\", "")
                if re.search(r"\+ USE (POWER|GROUND)", statement):
                    continue
                layer = re.search(r"\+ LAYER (\w+)", statement)
                place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                if place:
                    self.pins[name] = (layer.group(1) if layer else None, int(place.group(2)) / self.units,
                                       int(place.group(3)) / self.units)
                else:
                    self.pins[name] = (None, None, None)
            elif section == "REGIONS" and words[0] == "-":
                boxes = [float(n) / self.units for n in re.findall(r"-?\d+", " ".join(words[2:]))]
                self.regions[words[1]] = [boxes[i:i + 4] for i in range(0, len(boxes) - 3, 4)]


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def footprint(master, orientation, sizes):
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        return height, width
    return width, height


class Report:
    """A failing item that signoff/pending lists as LEVEL_floorplan_ITEM is printed OPEN and does not fail."""

    def __init__(self, level, pending, group="floorplan"):
        self.level = level
        self.pending = pending
        self.group = group
        self.failed = 0
        self.figures = {}

    def figure(self, name, value):
        self.figures[name] = value
        print(f"FIGURE {name} {value}")

    def item(self, ok, key, figure):
        verdict = "PASS"
        if not ok:
            verdict = "OPEN" if f"{self.level}_{self.group}_{key}" in self.pending else "FAIL"
        print(f"{verdict} {key}: {figure}")
        if verdict == "FAIL":
            self.failed += 1


def pending_keys(path):
    keys = set()
    for line in open(path):
        words = line.split()
        if words and not line.startswith("#"):
            keys.add(words[0])
    return keys


def layer_index(name):
    return LAYERS.index(name) if name in LAYERS else len(LAYERS)


def top_signal_layer(value):
    names = re.findall(r"M\d", value or "")
    if not names:
        return None
    return max(names, key=layer_index)


def check_partition(layout, sizes, settings, report):
    x0, y0, x1, y1 = layout.die
    core = (x1 - x0) * (y1 - y0)

    # utilization
    area = 0.0
    for master, x, y, orientation in layout.components.values():
        if master not in sizes:
            raise SystemExit(f"ERROR no LEF size for {master}")
        if re.match(r"(FILLER|DECAP)", master):
            continue
        width, height = sizes[master]
        area += width * height
    utilization = 100.0 * area / core
    report.figure("partition_utilization_pct", round(utilization, 1))
    low, high = PARTITION_UTILIZATION_PCT
    report.item(low <= utilization <= high, "utilization", f"{utilization:.1f}% of {core:.0f} um2 (target 63%)")

    # data macros face each other in pairs across their channel
    data = {name: value for name, value in layout.components.items() if value[0] == "fakeram7_64x256"}
    report.item(len(data) == 16, "data_macros", f"{len(data)} of 16")
    rows = {}
    for name, (master, x, y, orientation) in data.items():
        rows.setdefault(round(y, 1), []).append((x, name, orientation, master))
    widest = 0.0
    narrowest = None
    facing = True
    for y, macros in sorted(rows.items()):
        macros.sort()
        for index in range(0, len(macros) - 1, 2):
            left = macros[index]
            right = macros[index + 1]
            left_width, _ = footprint(left[3], left[2], sizes)
            channel = right[0] - (left[0] + left_width)
            widest = max(widest, channel)
            narrowest = channel if narrowest is None else min(narrowest, channel)
            if left[2] != "FN" or right[2] != "N":
                facing = False
                print(f"  pair {left[1]} {left[2]} / {right[1]} {right[2]} does not face its channel")
    report.figure("partition_macro_channel_widest_um", round(widest, 2))
    report.figure("partition_macro_channel_narrowest_um", None if narrowest is None else round(narrowest, 2))
    report.item(facing and len(rows) == 2, "macro_orientation", f"{len(rows)} rows, pairs MY and R0: {facing}")
    report.item(0 < widest <= MAX_CHANNEL_UM, "channel_width", f"widest {widest:.2f} um (limit {MAX_CHANNEL_UM})")

    # keep-outs around macros
    halo = float(settings.get("PARTITION_MACRO_HALO", "0"))
    macros = [(x, y) + footprint(m, o, sizes) for m, x, y, o in layout.components.values() if m.startswith("fakeram")]
    intruders = 0
    for name, (master, x, y, orientation) in layout.components.items():
        if master.startswith("fakeram") or x is None:
            continue
        width, height = sizes[master]
        for mx, my, mw, mh in macros:
            if x < mx + mw + halo and x + width > mx - halo and y < my + mh + halo and y + height > my - halo:
                if not master.startswith("TAPCELL"):
                    intruders += 1
                break
    report.item(halo > 0 and intruders == 0, "keep_out", f"halo {halo} um, {intruders} cells inside")

    # pin sides
    misplaced = []
    for name, (layer, x, y) in layout.pins.items():
        if x is None:
            misplaced.append(name)
            continue
        outer = name.startswith("fetch_")
        edge_y = y0 if outer else y1
        if abs(y - edge_y) > 0.5:
            misplaced.append(name)
    report.item(not misplaced, "pin_sides", f"{len(misplaced)} pins off their edge" +
                (f" ({', '.join(sorted(misplaced)[:4])})" if misplaced else ""))
    clock_x = layout.pins.get("clk", (None, None, None))[1]
    centred = clock_x is not None and abs(clock_x - (x0 + x1) / 2) < 10.0
    report.item(centred, "clock_pin", f"clk at x = {clock_x} um, centre {(x0 + x1) / 2:.1f}")

    # routing layers
    signal_top = top_signal_layer(settings.get("PARTITION_SIGNAL_LAYERS"))
    pin_top = max((layer for layer, x, y in layout.pins.values() if layer), key=layer_index, default=None)
    layers_ok = signal_top is not None and layer_index(signal_top) <= layer_index(PARTITION_TOP_LAYER)
    layers_ok = layers_ok and pin_top is not None and layer_index(pin_top) <= layer_index(PARTITION_TOP_LAYER)
    report.item(layers_ok, "routing_layers", f"signals up to {signal_top}, pins up to {pin_top} (limit {PARTITION_TOP_LAYER})")

    # scan ports
    chains_in = len([name for name in layout.pins if name.startswith("scan_in[")])
    chains_out = len([name for name in layout.pins if name.startswith("scan_out[")])
    report.item(chains_in == CHAINS_PER_PARTITION and chains_out == CHAINS_PER_PARTITION, "scan_ports",
                f"{chains_in} in, {chains_out} out (plan {CHAINS_PER_PARTITION})")


def check_top(layout, sizes, settings, report):
    x0, y0, x1, y1 = layout.die
    width = x1 - x0
    height = y1 - y0
    aspect = width / height
    report.item(DIE_ASPECT[0] <= aspect <= DIE_ASPECT[1], "die_aspect", f"{width:.1f} x {height:.1f} um, {aspect:.2f}:1")

    # partitions in two rows, north row mirrored
    partitions = {}
    for name, (master, x, y, orientation) in layout.components.items():
        match = re.search(r"u_partition(\d)$", name)
        if match and master == "icf_partition":
            partitions[int(match.group(1))] = (x, y, orientation) + sizes[master]
    report.item(len(partitions) == 8, "partitions", f"{len(partitions)} of 8")
    if len(partitions) != 8:
        return
    orientation_ok = all(partitions[p][2] == "FS" for p in range(4)) and all(partitions[p][2] == "N" for p in range(4, 8))
    report.item(orientation_ok, "partition_orientation",
                " ".join(f"{p}:{partitions[p][2]}" for p in range(8)) + " (north MX, south R0)")
    widest = 0.0
    narrowest = None
    order_ok = True
    for row in (range(4), range(4, 8)):
        row = list(row)
        for left, right in zip(row, row[1:]):
            gap = partitions[right][0] - (partitions[left][0] + partitions[left][3])
            widest = max(widest, gap)
            narrowest = gap if narrowest is None else min(narrowest, gap)
            order_ok = order_ok and gap > 0
    report.figure("top_channel_widest_um", round(widest, 2))
    report.figure("top_channel_narrowest_um", round(narrowest, 2))
    report.item(order_ok and widest <= MAX_CHANNEL_UM, "channel_width", f"widest {widest:.2f} um (limit {MAX_CHANNEL_UM})")
    north_strip = y1 - max(partitions[p][1] + partitions[p][4] for p in range(4))
    south_strip = min(partitions[p][1] for p in range(4, 8)) - y0
    strips_ok = all(STRIP_UM[0] <= strip <= STRIP_UM[1] for strip in (north_strip, south_strip))
    report.figure("top_strip_north_um", round(north_strip, 2))
    report.figure("top_strip_south_um", round(south_strip, 2))
    report.item(strips_ok, "always_on_strips", f"north {north_strip:.1f} um, south {south_strip:.1f} um")

    # pin sides
    misplaced = []
    for name, (layer, x, y) in layout.pins.items():
        if x is None:
            misplaced.append(name)
            continue
        match = re.match(r"fetch(\d)_", name)
        if match:
            core = int(match.group(1))
            px, py, orientation, pw, ph = partitions[core]
            edge_ok = abs(y - (y1 if core < 4 else y0)) < 0.5
            span_ok = px <= x <= px + pw
            ok = edge_ok and span_ok
        elif name.startswith("tex_in_"):
            ok = abs(x - x1) < 0.5
        elif name == "clk":
            ok = abs(y - y0) < 0.5 and partitions[5][0] + partitions[5][3] <= x <= partitions[6][0]
        else:
            ok = abs(x - x0) < 0.5
        if not ok:
            misplaced.append(name)
    report.item(not misplaced, "pin_sides", f"{len(misplaced)} pins off their edge" +
                (f" ({', '.join(sorted(misplaced)[:4])})" if misplaced else ""))

    # routing layers
    signal_top = top_signal_layer(settings.get("TOP_SIGNAL_LAYERS"))
    pin_top = max((layer for layer, x, y in layout.pins.values() if layer), key=layer_index, default=None)
    layers_ok = signal_top is not None and layer_index(signal_top) <= layer_index(TOP_TOP_LAYER)
    layers_ok = layers_ok and pin_top is not None and layer_index(pin_top) <= layer_index(TOP_TOP_LAYER)
    report.item(layers_ok, "routing_layers", f"signals up to {signal_top}, pins up to {pin_top} (limit {TOP_TOP_LAYER})")

    # scan ports
    scan_in = len([name for name in layout.pins if name.startswith("scan_in[")])
    scan_out = len([name for name in layout.pins if name.startswith("scan_out[")])
    report.item(scan_in == TOP_SCAN_PORTS and scan_out == TOP_SCAN_PORTS, "scan_ports",
                f"{scan_in} in, {scan_out} out (plan {TOP_SCAN_PORTS})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--json", help="also write the figures to this file")
    arguments = parser.parse_args()
    try:
        layout = Layout(arguments.def_path)
        sizes = read_sizes(arguments.lef)
        settings = read_settings(arguments.settings)
        pending = pending_keys(arguments.pending)
    except OSError as error:
        print(f"ERROR {error}")
        return 2
    if layout.die is None or not layout.components:
        print("ERROR the DEF has no die area or no components")
        return 2
    level = "icf_partition" if arguments.level == "partition" else "silverbell_icf"
    report = Report(level, pending)
    try:
        if arguments.level == "partition":
            check_partition(layout, sizes, settings, report)
        else:
            check_top(layout, sizes, settings, report)
    except (KeyError, ValueError) as error:
        print(f"ERROR {error!r}")
        return 2
    if arguments.json:
        report.figures["def"] = arguments.def_path
        with open(arguments.json, "w") as out:
            json.dump(report.figures, out, indent=2)
            out.write("\n")
    print(f"floorplan check: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
