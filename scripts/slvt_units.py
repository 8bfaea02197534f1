#!/usr/bin/env python3
# ============================================================================
# slvt_units.py    SLVT cells of layouts by unit and origin
# ============================================================================

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

# Units follow the rule of unit_cells.py. A cell joins the unit of the
# nearest named cell that it drives, failing that of the nearest one that
# drives it. Nets of more than 32 pins are not followed.
FANOUT_LIMIT = 32
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}

# Origins by the instance names that synthesis and the router give
ORIGINS = (
    ("hold buffer", r"^hold\d+$"),
    ("clock tree", r"^(clkbuf|clkload|clk_cfg_balance|cts)"),
    ("setup repair buffer", r"^(rebuffer|split|wire)\d+"),
    ("rebuilt logic", r"^remap\d+"),
    ("electrical repair", r"^(max_length|load_slew|max_cap|fanout|port_buffer)"),
    ("port buffer", r"^(input|output)\d+$"),
    ("scan", r"^scan_"),
    ("synthesized logic", r"^_\d+_$"),
)


def unit_of(name, depth):
    parts = re.sub(r"\[[^\]]*\]", "", name.lstrip("\\")).split(".")
    if len(parts) < 2:
        return None
    unit = ".".join(parts[:depth])
    return re.sub(r"^u_clamp\d+", "u_clamp*", unit)


def origin_of(name):
    name = name.lstrip("\\")
    for label, pattern in ORIGINS:
        if re.match(pattern, name):
            return label
    return "named cell" if "." in name else "other"


def label_units(cells, depth):
    label = {}
    drivers = {}
    loads = {}
    for inst in cells:
        unit = unit_of(inst.name, depth)
        if unit:
            label[inst.name] = unit
        for pin, net in inst.pins.items():
            (drivers if pin in OUTPUT_PINS else loads).setdefault(net, []).append(inst.name)
    by_name = {inst.name: inst for inst in cells}

    def spread(forward):
        queue = list(label)
        while queue:
            following = []
            for name in queue:
                for pin, net in by_name[name].pins.items():
                    if (pin in OUTPUT_PINS) != forward:
                        continue
                    others = (loads if forward else drivers).get(net, [])
                    if len(others) + len((drivers if forward else loads).get(net, [])) > FANOUT_LIMIT:
                        continue
                    for other in others:
                        if other not in label:
                            label[other] = label[name]
                            following.append(other)
            queue = following

    spread(False)
    spread(True)
    return label


def layout(path, top, macros, depth):
    try:
        module = netlist.pick_top(netlist.read(path), top)
    except netlist.NetlistError as error:
        netlist.fail(str(error))
    cells = []
    for inst in module.instances:
        if inst.master in macros:
            continue
        kit = netlist.KIT_CELL.match(inst.master)
        if not kit:
            netlist.fail(f"{path}: {inst.name} is a {inst.master}, neither a kit cell nor a listed macro")
        if not netlist.PHYSICAL.match(kit.group(1)):
            cells.append(inst)
    if not cells:
        netlist.fail(f"{path}: no kit cell in {top}")
    units = label_units(cells, depth)
    rows = []
    for inst in cells:
        flavour = netlist.KIT_CELL.match(inst.master).group(2)
        rows.append((units.get(inst.name, "(unnamed)"), origin_of(inst.name), flavour))
    return rows


def table(title, key, layouts):
    names = sorted({key(row) for _, rows in layouts for row in rows})
    cells = [collections.Counter(key(row) for row in rows) for _, rows in layouts]
    slvt = [collections.Counter(key(row) for row in rows if row[2] == "SL") for _, rows in layouts]
    names.sort(key=lambda name: -max(count[name] for count in slvt))
    width = max(len(title), *(len(name) for name in names)) + 2
    column = max(16, *(len(label) + 8 for label, _ in layouts))
    head = "".join(f"{label + ' cells':>{column}}{'SLVT':>8}{'share':>8}" for label, _ in layouts)
    print()
    print(f"{title:<{width}}{head}")
    for name in names + ["total"]:
        line = f"{name:<{width}}"
        for index in range(len(layouts)):
            total = sum(cells[index].values()) if name == "total" else cells[index][name]
            fast = sum(slvt[index].values()) if name == "total" else slvt[index][name]
            share = f"{100.0 * fast / total:.1f}%" if total else "-"
            line += f"{total:>{column}}{fast:>8}{share:>8}"
        print(line)


def main():
    parser = argparse.ArgumentParser(description="Counts SLVT cells of netlists by unit and origin.")
    parser.add_argument("layouts", nargs="+", metavar="LABEL=NETLIST")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--depth", type=int, default=1)
    args = parser.parse_args()

    layouts = []
    for item in args.layouts:
        label, _, path = item.partition("=")
        if not path:
            netlist.fail(f"{item}: give LABEL=NETLIST")
        layouts.append((label, layout(path, args.top, set(args.macro), args.depth)))

    table("unit", lambda row: row[0], layouts)
    table("origin", lambda row: row[1], layouts)
    return 0


if __name__ == "__main__":
    sys.exit(main())
