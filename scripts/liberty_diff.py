#!/usr/bin/env python3
# ============================================================================
# liberty_diff.py    Two timing views of one block compared table by table
# ============================================================================

"""Compares two Liberty views of the same block, written from one layout
with different timer settings, table by table. For each kind of arc
(timing type and table) it prints how many entries of the first view lie
more than the threshold above or below those of the second, and the
largest difference each way. It exits 1 where the views differ in their
pins, arcs or table sizes, or hold no tables.
"""

import argparse
import collections
import re
import sys

ITEM = re.compile(r'pin\("([^"]+)"\)|timing_type : (\w+);|related_pin : "([^"]+)"'
                  r'|(\w+)\((\w+)\) \{\s*values\(([^;]*)\);')
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def tables(path):
    text = open(path).read()
    found = []
    pin = related = kind = None
    for match in ITEM.finditer(text):
        if match.group(1):
            pin = match.group(1)
        elif match.group(2):
            kind = match.group(2)
        elif match.group(3):
            related = match.group(3)
        else:
            values = [float(x) for x in NUMBER.findall(match.group(6))]
            found.append(((pin, related, kind, match.group(4)), values))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--threshold", type=float, default=0.5, help="ps")
    args = parser.parse_args()

    first = tables(args.first)
    second = tables(args.second)
    if not first:
        print(f"FAIL: no tables in {args.first}")
        return 1
    if [key for key, _ in first] != [key for key, _ in second]:
        print("FAIL: the views differ in their pins or arcs")
        return 1

    kinds = collections.OrderedDict()
    for (key, a), (_, b) in zip(first, second):
        if len(a) != len(b):
            print(f"FAIL: table sizes differ at {key}")
            return 1
        stats = kinds.setdefault((key[2], key[3]), {"above": 0, "below": 0, "max": 0.0, "min": 0.0, "at": None})
        for x, y in zip(a, b):
            diff = x - y
            if diff > args.threshold:
                stats["above"] += 1
            if diff < -args.threshold:
                stats["below"] += 1
            if diff > stats["max"]:
                stats["max"], stats["at"] = diff, key[0]
            stats["min"] = min(stats["min"], diff)

    print(f"{'timing type':<22} {'table':<18} {'above':>6} {'below':>6} {'largest':>8} {'lowest':>8}  pin")
    for (kind, table), stats in sorted(kinds.items()):
        print(f"{kind:<22} {table:<18} {stats['above']:>6} {stats['below']:>6} "
              f"{stats['max']:>+8.2f} {stats['min']:>+8.2f}  {stats['at'] or ''}")
    above = sum(stats["above"] for stats in kinds.values())
    below = sum(stats["below"] for stats in kinds.values())
    print(f"{len(first)} tables: {above} entries above and {below} below by more than {args.threshold} ps")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
