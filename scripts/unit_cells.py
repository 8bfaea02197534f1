#!/usr/bin/env python3
# ============================================================================
# unit_cells.py    Synthesized cells of a level by unit
# ============================================================================

import argparse
import re
import sys

import netlist

# Flat synthesis names only registers and wrapped cells by their instance.
# Every other cell joins the unit of the nearest named cell that it drives,
# since logic belongs to the register that it computes, and failing that of
# the nearest one that drives it. Nets of more than 32 pins are not followed.
FANOUT_LIMIT = 32
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def unit_of(name, depth):
    name = name.lstrip("\\")
    parts = re.split(r"\.", re.sub(r"\[[^\]]*\]", "", name))
    if len(parts) < 2:
        return None
    return ".".join(parts[:depth])


def main():
    parser = argparse.ArgumentParser(description="Counts a flat netlist's cells by unit.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--depth", type=int, default=1)
    parser.add_argument("--macro", action="append", default=[])
    arguments = parser.parse_args()
    try:
        module = netlist.pick_top(netlist.read(arguments.netlist), arguments.top)
    except netlist.NetlistError as error:
        netlist.fail(str(error))

    label = {}
    drivers = {}
    loads = {}
    cells = [inst for inst in module.instances if inst.master not in arguments.macro]
    if not cells:
        netlist.fail(f"{arguments.netlist}: no cell in {arguments.top}")
    for inst in cells:
        if not netlist.KIT_CELL.match(inst.master):
            netlist.fail(f"{inst.name}: {inst.master} is not a kit cell")
        unit = unit_of(inst.name, arguments.depth)
        if unit:
            label[inst.name] = unit
        for pin, net in inst.pins.items():
            (drivers if pin in OUTPUT_PINS else loads).setdefault(net, []).append(inst.name)

    def spread(forward):
        queue = [name for name in label]
        while queue:
            following = []
            for name in queue:
                inst = by_name[name]
                for pin, net in inst.pins.items():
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

    by_name = {inst.name: inst for inst in cells}
    spread(False)
    spread(True)

    counts = {}
    for inst in cells:
        unit = label.get(inst.name, "(unnamed)")
        counts[unit] = counts.get(unit, 0) + 1
    for unit, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{unit:<32}{count:>8}")
    print(f"{'total':<32}{len(cells):>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
