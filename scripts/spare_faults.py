#!/usr/bin/env python3
# ============================================================================
# spare_faults.py    Bad inputs for the spare check
# ============================================================================

import argparse
import re
import sys


def add_net(text, name, connections):
    start = text.index("\nNETS")
    first = text.index("\n", start + 1)
    text = text[:first] + f"\n    - {name} {' '.join(connections)} ;" + text[first:]
    return re.sub(r"^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) + 1} ;", text, count=1, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--drop-set", required=True)
    parser.add_argument("--untie", required=True, help="INSTANCE/PIN of a spare input")
    parser.add_argument("--load", required=True, help="INSTANCE/PIN of a spare output, loaded by a released pin")
    parser.add_argument("--load-by", required=True, help="INSTANCE/PIN of the released input that it drives")
    options = parser.parse_args()

    rows = open(options.plan).read().splitlines()
    short = [row for row in rows if not row.startswith(options.drop_set + ",")]
    if len(short) != len(rows) - 1:
        sys.exit(f"FAIL: set {options.drop_set} is not in {options.plan}")
    open(f"{options.out}/plan_short.csv", "w").write("\n".join(short) + "\n")

    text = open(options.def_file).read()
    instance, pin = options.untie.split("/")
    tied = f"( {instance} {pin} )"
    if tied not in text:
        sys.exit(f"FAIL: {tied} is not in {options.def_file}")
    untied = add_net(text.replace(tied, "", 1), "spare_fault_untied", [tied])
    open(f"{options.out}/untied.def", "w").write(untied)

    instance, pin = options.load.split("/")
    load_instance, load_pin = options.load_by.split("/")
    load = f"( {load_instance} {load_pin} )"
    if load not in text:
        sys.exit(f"FAIL: {load} is not in {options.def_file}")
    loaded = add_net(text.replace(load, "", 1), "spare_fault_loaded", [f"( {instance} {pin} )", load])
    open(f"{options.out}/loaded.def", "w").write(loaded)
    print(f"spare faults written to {options.out}")


if __name__ == "__main__":
    main()
