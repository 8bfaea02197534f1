#!/usr/bin/env python3
# ============================================================================
# check_slvt.py    SLVT share of a netlist's cells
# ============================================================================

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

FLAVOURS = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))


def count(modules, module, macros, totals, path):
    for inst in module.instances:
        kit = netlist.KIT_CELL.match(inst.master)
        if kit:
            kind = "physical" if netlist.PHYSICAL.match(kit.group(1)) else kit.group(2)
            totals[kind] += 1
        elif inst.master in modules:
            count(modules, modules[inst.master], macros, totals, path + [inst.name])
        elif inst.master in macros:
            totals["macro"] += 1
        else:
            netlist.fail(f"{inst.master} ({'/'.join(path + [inst.name])}) is neither a kit cell, "
                         "a module of the netlist nor a listed macro")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--limit", type=float, required=True, help="percent of cells")
    args = parser.parse_args()

    try:
        modules = netlist.read(args.netlist)
        top = netlist.pick_top(modules, args.top)
    except netlist.NetlistError as error:
        netlist.fail(str(error))

    totals = collections.Counter()
    count(modules, top, set(args.macro), totals, [])
    cells = sum(totals[suffix] for suffix, _ in FLAVOURS)
    if cells == 0:
        netlist.fail(f"{args.netlist}: {top.name} holds no kit cell")

    print(f"{top.name}  {args.netlist}")
    print(f"{'flavour':<10}{'cells':>8}{'share':>9}")
    for suffix, name in FLAVOURS:
        print(f"{name:<10}{totals[suffix]:>8}{100.0 * totals[suffix] / cells:>8.1f}%")
    print(f"{'total':<10}{cells:>8}")
    print(f"{'macros':<10}{totals['macro']:>8}")
    print(f"{'physical':<10}{totals['physical']:>8}")

    share = 100.0 * totals["SL"] / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"CHECK {verdict} {top.name} SLVT {share:.1f}% of {cells} cells, limit {args.limit:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
