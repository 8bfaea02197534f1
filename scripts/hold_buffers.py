#!/usr/bin/env python3
# ============================================================================
# hold_buffers.py    Top hold buffers by path and place
# ============================================================================

import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
CLOCK_PINS = {"CLK"}
SEARCH_LIMIT = 4000

# Path families by start and end pattern, the first match taken
FAMILIES = (
    ("scan shift", r"", r"\bSI\b"),
    ("scan_en", r"", r"\bSE\b"),
    ("tile return", r"^tile out_", r"u_return_merge D"),
    ("surfel input", r"s_axis_surfel|u_input register", r"u_input D|u_flush D"),
    ("control", r"", r"u_control D"),
    ("normalizer to pixel output", r"u_normalizer register", r"u_pixel_output D"),
    ("tile inputs", r"", r"^tile "),
)

DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+(\w+)", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
DEF_REGION = re.compile(r"^\s*-\s+(\w+)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", re.M)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        netlist.fail(f"cannot read {path}: {error.strerror}")


def port_bits(text):
    ports = {}
    for direction, high, low, name in DECLARATION.findall(netlist.strip_comments(text)):
        if high:
            step = 1 if int(high) >= int(low) else -1
            for index in range(int(low), int(high) + step, step):
                ports[f"{name}[{index}]"] = direction
        else:
            ports[name] = direction
    return ports


def macro_pins(lef_path):
    pins = {}
    widths = {}
    for name, direction in LEF_PIN.findall(read_text(lef_path)):
        pins[name] = direction.lower()
        found = re.match(r"^(.*)\[(\d+)\]$", name)
        if found:
            widths[found.group(1)] = max(widths.get(found.group(1), 0), int(found.group(2)) + 1)
    if not pins:
        netlist.fail(f"{lef_path}: no pin found")
    return pins, widths


def split_bus(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def macro_connections(inst, pins, widths):
    connections = []
    for base, net_text in inst.pins.items():
        nets = split_bus(net_text)
        if base in widths:
            if len(nets) != widths[base]:
                netlist.fail(f"{inst.name}.{base}: {len(nets)} nets for {widths[base]} bits")
            names = [f"{base}[{widths[base] - 1 - index}]" for index in range(len(nets))]
        else:
            names = [base]
        for name, net in zip(names, nets):
            if name not in pins:
                netlist.fail(f"{inst.name}: pin {name} is not in the macro's LEF")
            connections.append((name, net, pins[name] == "output"))
    return connections


def placements(def_text):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
    if not units:
        netlist.fail("the DEF has no UNITS line")
    scale = float(units.group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", def_text, re.M | re.S)
    if not section:
        netlist.fail("the DEF has no COMPONENTS section")
    where = {}
    for name, master, x, y in DEF_COMPONENT.findall(section.group(1)):
        where[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale)
    fences = {}
    regions = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", def_text, re.M | re.S)
    for name, x0, y0, x1, y1 in DEF_REGION.findall(regions.group(1) if regions else ""):
        fences[name] = tuple(int(value) / scale for value in (x0, y0, x1, y1))
    return where, fences


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

def unit(name):
    name = name.lstrip("\\")
    first = re.sub(r"\[[^\]]*\]", "", name).split(".")[0]
    if "." not in name:
        return None
    return re.sub(r"\d+$", "*", first) if re.match(r"^u_(clamp|tile)\d+$", first) else first


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


class Graph:
    def __init__(self, text, lef_path, macro):
        self.ports = port_bits(text)
        self.macro_pins, self.macro_widths = macro_pins(lef_path)
        self.macro = macro
        self.cells = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)

    def build(self, module):
        for inst in module.instances:
            name = inst.name.lstrip("\\")
            self.cells[name] = inst
            if inst.master == self.macro:
                connections = macro_connections(inst, self.macro_pins, self.macro_widths)
            else:
                if not netlist.KIT_CELL.match(inst.master):
                    netlist.fail(f"{name}: {inst.master} is neither a kit cell nor {self.macro}")
                connections = [(pin, net, pin in OUTPUT_PINS) for pin, net in inst.pins.items()]
            for pin, net, output in connections:
                net = net.lstrip("\\")
                if output:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        master = self.cells[name].master
        if master == self.macro:
            return "macro"
        base = netlist.KIT_CELL.match(master).group(1)
        if netlist.SEQUENTIAL.match(base) or base.startswith("ICG"):
            return "sequential"
        if base.startswith("BUF"):
            return "buffer"
        if base.startswith("TIE"):
            return "tie"
        return "logic"

    def output_net(self, name):
        for pin, net in self.cells[name].pins.items():
            if pin in OUTPUT_PINS:
                return net.lstrip("\\")
        return None

    def input_nets(self, name):
        return [net.lstrip("\\") for pin, net in self.cells[name].pins.items()
                if pin not in OUTPUT_PINS and pin not in CLOCK_PINS]

    # Start of the shortest way into the buffer, counted in cells
    def start(self, name):
        seen = {name}
        frontier = self.input_nets(name)
        depth = 0
        while frontier and len(seen) < SEARCH_LIMIT:
            groups = set()
            following = []
            for net in frontier:
                if net in self.ports and self.ports[net] == "input":
                    groups.add(f"port {port_base(net)}")
                    continue
                driver = self.drivers.get(net)
                if driver is None:
                    groups.add("undriven")
                    continue
                cell, pin = driver
                kind = self.kind(cell)
                if kind == "macro":
                    groups.add(f"tile {port_base(pin)}")
                elif kind == "sequential":
                    groups.add(f"{unit(cell) or 'top'} register")
                elif kind == "tie":
                    groups.add("constant")
                elif cell not in seen:
                    seen.add(cell)
                    following.extend(self.input_nets(cell))
            if groups:
                return " + ".join(sorted(groups)), depth
            frontier = following
            depth += 1
        return "(not found)", depth

    # End of the shortest way out of the buffer
    def end(self, name):
        seen = {name}
        frontier = [self.output_net(name)]
        depth = 0
        while frontier and len(seen) < SEARCH_LIMIT:
            groups = set()
            following = []
            for net in frontier:
                if net in self.ports and self.ports[net] == "output":
                    groups.add(f"port {port_base(net)}")
                for cell, pin in self.loads.get(net, []):
                    kind = self.kind(cell)
                    if kind == "macro":
                        groups.add(f"tile {port_base(pin)}")
                    elif kind == "sequential":
                        groups.add(f"{unit(cell) or 'top'} {pin}")
                    elif cell not in seen:
                        seen.add(cell)
                        following.append(self.output_net(cell))
            if groups:
                return " + ".join(sorted(groups)), depth
            frontier = [net for net in following if net]
            depth += 1
        return "(not found)", depth


# ----------------------------------------------------------------------------
# Families and places
# ----------------------------------------------------------------------------

def family(row):
    for label, start, end in FAMILIES:
        if re.search(start, row["start"]) and re.search(end, row["end"]):
            return label
    return "other"


def place(x, y, fences, tiles):
    for fence, (x0, y0, x1, y1) in fences.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            return f"{fence} block"
    for name, (x0, y0, x1, y1) in tiles.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            return f"over {name}"
    beside = sorted(name for name, (x0, _, x1, _) in tiles.items() if x0 <= x <= x1)
    south_top = min(box[3] for box in tiles.values())
    north_bottom = max(box[1] for box in tiles.values())
    where = "spine" if south_top <= y <= north_bottom else "row"
    return f"{where} at {', '.join(beside)}" if beside else f"{where}, column channel"


def tile_boxes(where, macro, lef_path):
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", read_text(lef_path))
    if not size:
        netlist.fail(f"{lef_path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    boxes = {name: (x, y, x + width, y + height) for name, (master, x, y) in where.items() if master == macro}
    if not boxes:
        netlist.fail(f"no {macro} instance is placed in the DEF")
    return boxes


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

def classify(folder, lef_path, macro, prefix, top):
    text = read_text(os.path.join(folder, "final.v"))
    where, fences = placements(read_text(os.path.join(folder, "final.def")))
    try:
        modules = netlist.read(os.path.join(folder, "final.v"))
        module = netlist.pick_top(modules, top)
    except netlist.NetlistError as error:
        netlist.fail(str(error))
    graph = Graph(text, lef_path, macro)
    graph.build(module)
    tiles = tile_boxes(where, macro, lef_path)

    pattern = re.compile(rf"^{re.escape(prefix)}\d+$")
    rows = []
    for name in sorted(graph.cells):
        if not pattern.match(name):
            continue
        if graph.kind(name) != "buffer":
            netlist.fail(f"{name} is a {graph.cells[name].master}, not a buffer")
        if name not in where:
            netlist.fail(f"{name} is not placed in {folder}/final.def")
        start, start_depth = graph.start(name)
        end, end_depth = graph.end(name)
        master, x, y = where[name]
        rows.append({"buffer": name, "master": master, "start": start, "end": end,
                     "cells_before": start_depth, "cells_after": end_depth,
                     "place": place(x, y, fences, tiles), "x": f"{x:.3f}", "y": f"{y:.3f}"})
    if not rows:
        netlist.fail(f"{folder}/final.v has no instance named {prefix}N")
    return rows


def table(title, key, layouts, top_rows):
    counts = [collections.Counter(key(row) for row in rows) for _, rows in layouts]
    total = collections.Counter()
    for count in counts:
        total.update(count)
    width = max([len(title)] + [len(name) for name in total]) + 2
    print()
    print(f"{title:<{width}}" + "".join(f"{label:>12}" for label, _ in layouts))
    shown = sorted(total, key=lambda name: (-total[name], name))
    for name in shown[:top_rows]:
        print(f"{name:<{width}}" + "".join(f"{count[name]:>12}" for count in counts))
    if len(shown) > top_rows:
        rest = shown[top_rows:]
        print(f"{f'({len(rest)} more)':<{width}}" + "".join(f"{sum(count[n] for n in rest):>12}" for count in counts))
    print(f"{'total':<{width}}" + "".join(f"{sum(count.values()):>12}" for count in counts))


def main():
    parser = argparse.ArgumentParser(description="Classifies the top's hold buffers by path and place.")
    parser.add_argument("layouts", nargs="+", metavar="LABEL=FOLDER",
                        help="layout folder holding final.v and final.def")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--macro", default="ssr_tile")
    parser.add_argument("--top", default="ssr_top")
    parser.add_argument("--prefix", default="hold")
    parser.add_argument("--rows", type=int, default=25)
    parser.add_argument("--csv", help="one row a buffer, with its layout's label")
    args = parser.parse_args()

    layouts = []
    for item in args.layouts:
        label, _, folder = item.partition("=")
        if not folder:
            netlist.fail(f"{item}: give LABEL=FOLDER")
        layouts.append((label, classify(folder, args.tile_lef, args.macro, args.prefix, args.top)))

    table("family", family, layouts, args.rows)
    table("family and place", lambda row: f"{family(row)}, {row['place']}", layouts, args.rows)
    table("start > end", lambda row: f"{row['start']} > {row['end']}", layouts, args.rows)
    table("start", lambda row: row["start"], layouts, args.rows)
    table("end", lambda row: row["end"], layouts, args.rows)
    table("place", lambda row: row["place"], layouts, args.rows)
    table("master", lambda row: row["master"], layouts, args.rows)

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            fields = ["layout", "buffer", "master", "family", "start", "end", "cells_before", "cells_after",
                      "place", "x", "y"]
            writer = csv.DictWriter(handle, fieldnames=fields)
            writer.writeheader()
            for label, rows in layouts:
                for row in rows:
                    writer.writerow(dict(row, layout=label, family=family(row)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
