#!/usr/bin/env python3
# ============================================================================
# place_shift.py    Cell moves between two placements of one netlist
# ============================================================================

import argparse
import collections
import re
import statistics
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"CHECK FAIL {message}")
    sys.exit(1)


def placement(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        fail(f"{path}: no UNITS line or COMPONENTS section")
    scale = float(units.group(1))
    cells = {}
    for name, master, x, y in COMPONENT.findall(section.group(1)):
        if not PHYSICAL.match(master):
            cells[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale)
    if not cells:
        fail(f"{path}: no placed cell")
    return cells


def group_of(name):
    if "." in name:
        return re.sub(r"\d+$", "*", re.sub(r"\[[^\]]*\]", "", name).split(".")[0])
    prefix = re.match(r"^([A-Za-z_]+?)_?\d", name)
    if name.startswith("_"):
        return "synthesized logic"
    return prefix.group(1) if prefix else name


def main():
    parser = argparse.ArgumentParser(description="Compares the cell positions of two DEFs.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--moved", type=float, default=5.0, help="um")
    args = parser.parse_args()

    first = placement(args.first)
    second = placement(args.second)
    common = sorted(set(first) & set(second))
    shifts = collections.defaultdict(list)
    for name in common:
        _, x0, y0 = first[name]
        _, x1, y1 = second[name]
        shifts[group_of(name)].append(abs(x1 - x0) + abs(y1 - y0))
    shifts["all"] = [value for group in list(shifts.values()) for value in group]

    print(f"{'group':<24}{'cells':>8}{'mean um':>9}{'median':>8}{'max':>8}{f'> {args.moved:g} um':>10}")
    for group in sorted(shifts, key=lambda name: (name == "all", -len(shifts[name]))):
        values = shifts[group]
        print(f"{group:<24}{len(values):>8}{statistics.mean(values):>9.2f}{statistics.median(values):>8.2f}"
              f"{max(values):>8.1f}{sum(value > args.moved for value in values):>10}")

    only = collections.Counter()
    for side, cells, other in (("first", first, second), ("second", second, first)):
        for name in cells:
            if name not in other:
                only[(side, group_of(name))] += 1
    print()
    print(f"{'only in':<8}{'group':<24}{'cells':>8}")
    for (side, group), count in sorted(only.items(), key=lambda item: (item[0][0], -item[1])):
        print(f"{side:<8}{group:<24}{count:>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
