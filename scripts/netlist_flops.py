#!/usr/bin/env python3
# ============================================================================
# netlist_flops.py    Storage cells of a netlist as a probe module
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist


def output_pin(master):
    base = netlist.KIT_CELL.match(master).group(1)
    return "QN" if "QN" in base or base.startswith("SDF") else "Q"


def reference(scope, inst):
    # An escaped name ends at white space, so one must follow it.
    separator = " ." if inst.name.startswith("\\") else "."
    return f"{scope}.{inst.name}{separator}{output_pin(inst.master)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True, help="hierarchical path of the top instance")
    parser.add_argument("--module", required=True, help="name of the probe module")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        top = netlist.pick_top(netlist.read(args.netlist), args.top)
    except netlist.NetlistError as error:
        netlist.fail(str(error))

    flops = []
    for inst in top.instances:
        kit = netlist.KIT_CELL.match(inst.master)
        if kit and netlist.SEQUENTIAL.match(kit.group(1)):
            flops.append(inst)
    if not flops:
        netlist.fail(f"{args.netlist}: {args.top} holds no flip-flop")

    lines = [
        f"// {os.path.basename(args.out)}    Storage cells of {args.top}, written from its netlist",
        "",
        f"module {args.module};",
        "",
        f"  localparam int FLOPS = {len(flops)};",
        "",
        "  function automatic int count_unknown(input int shown);",
        "    int unknown = 0;",
    ]
    for inst in flops:
        ref = reference(args.scope, inst)
        label = inst.name.lstrip("\\").replace('"', '\\"').replace("%", "%%")
        lines.append(f"    if ($isunknown({ref})) begin")
        lines.append("      unknown++;")
        lines.append(f"      if (unknown <= shown) $display(\"unknown flop {label}\");")
        lines.append("    end")
    lines += ["    return unknown;", "  endfunction", "", "endmodule", ""]

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{args.out}: {len(flops)} storage cells of {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
