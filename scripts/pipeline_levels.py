#!/usr/bin/env python3
# ============================================================================
# pipeline_levels.py    Levels of a gated pipeline in a netlist written as JSON
# ============================================================================

"""Checks that the registers behind one clock gate form a pipeline of
uniform levels.

The netlist is a flattened module written by the synthesis frontend of the
open tools as JSON, before any technology mapping. A register on the clock
port is a control register. Every other register is a pipeline register: a
plain flip-flop with no enable or reset, and all of them on one clock net. The data input has level 0. A
pipeline register's level is one more than that of the registers that its
D cone reads, and the check fails where:

- a pipeline register reads another input than the data input, a control
  register, a latch or a register on another clock;
- its D cone reads registers of more than one level (the level is not
  uniform), or it lies on a loop of registers;
- the deepest level is not the one given, or a named register is not at
  the level given for it;
- an output reads anything but registers of the deepest level.

Cells other than registers and latches are taken to join each output bit
to every input bit, which can only add sources. A pass is therefore sound
and a failure may be false.
"""

import argparse
import collections
import json
import re
import sys

STATE_CELLS = re.compile(r"^\$(\w*dff\w*|\w*dlatch\w*|sr)$")
CELL_OUTPUTS = {"Y", "Q"}


class CheckError(Exception):
    pass


def load_module(path, name):
    data = json.load(open(path))
    modules = data.get("modules", {})
    if name not in modules:
        raise CheckError(f"{path}: no module {name}")
    return modules[name]


def output_ports(cell):
    directions = cell.get("port_directions")
    if directions:
        return {port for port, direction in directions.items() if direction == "output"}
    return CELL_OUTPUTS & set(cell["connections"])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="flattened module as JSON")
    parser.add_argument("--module", required=True)
    parser.add_argument("--clock", required=True, help="clock port of the control registers")
    parser.add_argument("--data", required=True, help="data input port, level 0")
    parser.add_argument("--levels", type=int, required=True, help="deepest level")
    parser.add_argument("--at", action="append", default=[], metavar="REGEX=LEVEL",
                        help="registers whose name matches REGEX must lie at LEVEL")
    args = parser.parse_args()

    module = load_module(args.netlist, args.module)
    ports = module["ports"]
    for port in (args.clock, args.data):
        if port not in ports or ports[port]["direction"] != "input":
            raise CheckError(f"no input port {port} in {args.module}")

    # Bit owners: every bit is driven by one input port bit or one cell output
    input_bits = {}
    for name, port in ports.items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                input_bits[bit] = name
    drivers = {}
    for name, cell in module["cells"].items():
        for port in output_ports(cell):
            for bit in cell["connections"][port]:
                if isinstance(bit, int):
                    if bit in drivers:
                        raise CheckError(f"bit {bit} has two drivers ({drivers[bit]}, {name})")
                    drivers[bit] = name

    cells = module["cells"]
    state = {name for name, cell in cells.items() if STATE_CELLS.match(cell["type"])}
    registers = {name for name in state if "CLK" in cells[name]["connections"]}
    latches = state - registers
    unknown = sorted({cell["type"] for cell in cells.values()
                      if not cell["type"].startswith("$")})
    if unknown:
        raise CheckError(f"cells of unknown type: {' '.join(unknown)}")
    for name in registers:
        params = cells[name]["parameters"]
        if int(str(params.get("CLK_POLARITY", "1")), 2) != 1:
            raise CheckError(f"{name}: register on a falling edge")

    clock_bits = set(ports[args.clock]["bits"])
    control = set()
    pipeline = set()
    pipeline_clocks = set()
    for name in registers:
        clock = cells[name]["connections"]["CLK"]
        if len(clock) != 1:
            raise CheckError(f"{name}: clock of {len(clock)} bits")
        if clock[0] in clock_bits:
            control.add(name)
        elif cells[name]["type"] != "$dff":
            raise CheckError(f"{name}: pipeline register of type {cells[name]['type']}, expected $dff")
        else:
            pipeline.add(name)
            pipeline_clocks.add(clock[0])
    if len(pipeline_clocks) != 1:
        raise CheckError(f"pipeline registers on {len(pipeline_clocks)} clock nets, expected 1")
    if not pipeline:
        raise CheckError("no pipeline registers")

    # Sources of a set of bits through combinational cells
    memo = {}

    def sources(bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in memo:
            return memo[bit]
        if bit in input_bits:
            result = frozenset([("port", input_bits[bit])])
        elif bit in drivers:
            name = drivers[bit]
            cell = cells[name]
            if name in state:
                result = frozenset([("state", name)])
            else:
                memo[bit] = frozenset()
                found = set()
                outputs = output_ports(cell)
                for port, bits in cell["connections"].items():
                    if port in outputs:
                        continue
                    for source in bits:
                        found |= sources(source)
                result = frozenset(found)
        else:
            raise CheckError(f"bit {bit} has no driver")
        memo[bit] = result
        return result

    def cone(bits):
        found = set()
        for bit in bits:
            found |= sources(bit)
        return found

    sys.setrecursionlimit(100000)
    reads = {name: cone(cells[name]["connections"]["D"]) for name in pipeline}

    faults = []
    for name in sorted(pipeline):
        for kind, source in sorted(reads[name]):
            if kind == "port" and source != args.data:
                faults.append(f"{name} reads input {source}")
            elif kind == "state" and source not in pipeline:
                what = "latch" if source in latches else "control register"
                faults.append(f"{name} reads {what} {source}")

    levels = {}
    visiting = set()

    def level(name):
        if name in levels:
            return levels[name]
        if name in visiting:
            raise CheckError(f"{name} lies on a loop of pipeline registers")
        visiting.add(name)
        found = set()
        for kind, source in reads[name]:
            if kind == "port" and source == args.data:
                found.add(0)
            elif kind == "state" and source in pipeline:
                found.add(level(source))
        visiting.discard(name)
        if not found:
            raise CheckError(f"{name} reads neither the data input nor a pipeline register")
        if len(found) > 1:
            faults.append(f"{name} reads levels {sorted(found)}")
        levels[name] = max(found) + 1
        return levels[name]

    for name in sorted(pipeline):
        level(name)

    deepest = max(levels.values())
    if deepest != args.levels:
        faults.append(f"deepest level {deepest}, expected {args.levels}")

    for rule in args.at:
        pattern, _, wanted = rule.rpartition("=")
        matched = [name for name in pipeline if re.search(pattern, name)]
        if not matched:
            faults.append(f"no pipeline register matches {pattern}")
        for name in matched:
            if levels[name] != int(wanted):
                faults.append(f"{name} at level {levels[name]}, expected {wanted}")

    for name, port in ports.items():
        if port["direction"] != "output":
            continue
        for kind, source in sorted(cone(port["bits"])):
            if kind != "state" or source not in pipeline or levels[source] != deepest:
                faults.append(f"output {name} reads {kind} {source}")

    widths = collections.Counter()
    counts = collections.Counter()
    for name in pipeline:
        widths[levels[name]] += len(cells[name]["connections"]["Q"])
        counts[levels[name]] += 1
    for lvl in sorted(counts):
        print(f"level {lvl}: {counts[lvl]} registers, {widths[lvl]} bits")
    print(f"control registers on {args.clock}: {len(control)}, "
          f"{sum(len(cells[name]['connections']['Q']) for name in control)} bits")

    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"FAIL: pipeline levels of {args.module}, {len(faults)} faults")
        return 1
    print(f"PASS: {len(pipeline)} pipeline registers in {deepest} uniform levels from {args.data}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
