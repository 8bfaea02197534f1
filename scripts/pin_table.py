#!/usr/bin/env python3
# ============================================================================
# pin_table.py    Pin and block tables from a routed DEF
# ============================================================================

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

# Pins of one bus that lie further apart than this along their edge start a
# new row, so that each tile's chain ports get a row of their own.
GAP_UM = 10.0

INTERFACES = [
    ("s_axis_surfel_*", "surfel input"),
    ("m_axis_pix_*",    "pixel output"),
    ("s_axil_*",        "registers"),
    ("clk_*",           "clocks"),
    ("test_clk",        "clocks"),
    ("*_rst_n",         "resets"),
    ("rail_pgood",      "rail status"),
    ("test_mode",       "test"),
    ("scan_*",          "test"),
]

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        sys.exit("pin_table: no %s section" % name)
    return match.group(1)


def transform(orient, x, y):
    if orient == "N":
        return x, y
    if orient == "S":
        return -x, -y
    if orient == "FN":
        return -x, y
    if orient == "FS":
        return x, -y
    sys.exit("pin_table: pin orientation %s is not handled" % orient)


def read_pins(text, units):
    pins = []
    for entry in section(text, "PINS").split(";")[:-1]:
        head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        rects = re.findall(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        direction = re.search(r"DIRECTION\s+(\w+)", entry)
        if not head or not place or not rects or not direction:
            sys.exit("pin_table: unparsed pin entry '%s'" % " ".join(entry.split())[:120])
        origin_x, origin_y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        shapes = []
        for layer, x0, y0, x1, y1 in rects:
            ax, ay = transform(orient, int(x0), int(y0))
            bx, by = transform(orient, int(x1), int(y1))
            shapes.append((layer,
                           (origin_x + min(ax, bx)) / units, (origin_y + min(ay, by)) / units,
                           (origin_x + max(ax, bx)) / units, (origin_y + max(ay, by)) / units))
        pins.append({"name": head.group(1).replace("\\", ""), "direction": direction.group(1),
                     "special": "+ SPECIAL" in entry, "shapes": shapes})
    return pins


def read_blocks(text, units, master):
    blocks = []
    pattern = r"-\s+(\S+)\s+%s\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)" % re.escape(master)
    for name, x, y, orient in re.findall(pattern, section(text, "COMPONENTS")):
        blocks.append((name, int(x) / units, int(y) / units, orient))
    return blocks

# ----------------------------------------------------------------------------
# Grouping
# ----------------------------------------------------------------------------

def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    if x0 <= 0.0:
        return "west", (y0 + y1) / 2
    if x1 >= width:
        return "east", (y0 + y1) / 2
    if y0 <= 0.0:
        return "south", (x0 + x1) / 2
    if y1 >= height:
        return "north", (x0 + x1) / 2
    return None, None


def interface_of(base):
    for pattern, interface in INTERFACES:
        if fnmatch.fnmatchcase(base, pattern):
            return interface
    return ""


def split_name(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bit_ranges(bits):
    if bits == [None]:
        return ""
    bits = sorted(bits)
    runs = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous + 1:
            previous = bit
            continue
        runs.append("%d" % start if start == previous else "%d:%d" % (previous, start))
        if bit is not None:
            start = previous = bit
    return "[%s]" % ", ".join(reversed(runs))


def signal_rows(pins, width, height):
    """One row for each bus and edge, split where neighbouring pins lie over GAP_UM apart."""
    placed = defaultdict(list)
    for pin in pins:
        if pin["special"]:
            continue
        edges = {edge_of(shape, width, height) for shape in pin["shapes"]}
        if len(edges) != 1 or None in {edge for edge, _ in edges}:
            sys.exit("pin_table: pin %s is not on exactly one die edge" % pin["name"])
        edge, position = edges.pop()
        base, bit = split_name(pin["name"])
        layers = {shape[0] for shape in pin["shapes"]}
        placed[(base, edge)].append((position, bit, layers, pin["direction"]))

    rows = []
    for (base, edge), members in placed.items():
        members.sort()
        cluster = [members[0]]
        for member in members[1:] + [None]:
            if member is not None and member[0] - cluster[-1][0] <= GAP_UM:
                cluster.append(member)
                continue
            layers = sorted(set().union(*(entry[2] for entry in cluster)))
            rows.append((edge, cluster[0][0], interface_of(base), base + bit_ranges([entry[1] for entry in cluster]),
                         cluster[0][3].lower(), len(cluster), "/".join(layers),
                         cluster[0][0], cluster[-1][0]))
            if member is not None:
                cluster = [member]
    order = {"west": 0, "south": 1, "north": 2, "east": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    return rows

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def rst_table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--block", default="ssr_tile", help="master of the hardened blocks to list")
    options = parser.parse_args()

    with open(options.def_file) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*0\s+0\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text)
    if not die:
        sys.exit("pin_table: the die area is not a rectangle from the origin")
    width, height = int(die.group(1)) / units, int(die.group(2)) / units
    pins = read_pins(text, units)

    print("die %.3f x %.3f um, %d pins" % (width, height, len(pins)))
    print()
    rows = [(edge, interface, name, direction, count, layers, "%.2f" % start, "%.2f" % end)
            for edge, _, interface, name, direction, count, layers, start, end in signal_rows(pins, width, height)]
    print(rst_table(("Edge", "Interface", "Ports", "Dir", "Pins", "Layers", "From (um)", "To (um)"), rows))
    print()

    supply = []
    for pin in pins:
        if pin["special"]:
            for layer, x0, y0, x1, y1 in sorted(pin["shapes"], key=lambda shape: (shape[1], shape[2])):
                supply.append((pin["name"], layer, "%.3f" % x0, "%.3f" % x1, "%.3f" % y0, "%.3f" % y1))
    if supply:
        print(rst_table(("Supply", "Layer", "x0 (um)", "x1 (um)", "y0 (um)", "y1 (um)"), supply))
        print()

    blocks = [(name, "%.3f" % x, "%.3f" % y, orient) for name, x, y, orient in read_blocks(text, units, options.block)]
    if blocks:
        print(rst_table(("Instance", "Origin x (um)", "Origin y (um)", "Orientation"), blocks))


if __name__ == "__main__":
    main()
