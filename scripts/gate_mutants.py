#!/usr/bin/env python3
# ============================================================================
# gate_mutants.py    Clock gate mutants of the gated netlists
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

KINDS = ("shut", "open", "late")
KIND_TEXT = {"shut": "held shut", "open": "held open", "late": "a cycle late"}
DELAY_CELL = "DFFHQx4_ASAP7_75t_R"


class MutantError(Exception):
    pass


# ============================================================================
# Gates of a netlist
# ============================================================================

def plain(name):
    return name[1:] if name.startswith("\\") else name


def register_bit(name):
    # Synthesis appends the cell type to a flop's name after "$_"
    return plain(name).split("$_", 1)[0]


class Gate:
    def __init__(self, instance):
        self.name = plain(instance.name)
        self.escaped = instance.name
        self.master = instance.master
        self.enable = instance.pins.get("ENA")
        self.clock = instance.pins.get("CLK")
        self.gated = instance.pins.get("GCLK")
        self.registers = []
        if not self.enable or not self.clock or not self.gated:
            raise MutantError(f"gate {self.name} lacks ENA, CLK or GCLK")


def find_gates(path, module):
    try:
        top = netlist.pick_top(netlist.read(path), module)
    except netlist.NetlistError as error:
        raise MutantError(str(error))

    gates = {}
    by_clock = {}
    for instance in top.instances:
        if instance.master.startswith("ICG"):
            gate = Gate(instance)
            gates[gate.name] = gate
            by_clock[gate.gated] = gate

    clocked_by = {}
    for instance in top.instances:
        if instance.master.startswith("ICG") or "CLK" not in instance.pins:
            continue
        bit = register_bit(instance.name)
        gate = by_clock.get(instance.pins["CLK"])
        clocked_by[bit] = gate
        if gate:
            gate.registers.append(bit)
    return gates, clocked_by


def select(gates, clocked_by, selectors):
    chosen = []
    for selector in selectors:
        if selector == "all":
            picked = sorted(gates.values(), key=lambda gate: gate.name)
        elif selector in gates:
            picked = [gates[selector]]
        elif selector in clocked_by:
            if clocked_by[selector] is None:
                raise MutantError(f"register {selector} is not clocked straight from a clock gate")
            picked = [clocked_by[selector]]
        else:
            raise MutantError(f"{selector} names neither a clock gate nor a register of the netlist")
        for gate in picked:
            if gate not in chosen:
                chosen.append(gate)
    if not chosen:
        raise MutantError("no gate selected")
    return chosen


# ============================================================================
# Mutant netlists
# ============================================================================

def mutate(text, gate, kind):
    pattern = re.compile(r"(^[ \t]*" + re.escape(gate.master) + r"[ \t]+" + re.escape(gate.escaped) +
                         r"[ \t]*\()([^;]*)(\)[ \t]*;)", re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        raise MutantError(f"gate {gate.name} found {len(found)} times in the netlist text")
    match = found[0]
    pins, count = re.subn(r"\.ENA\s*\(\s*" + re.escape(gate.enable) + r"\s*\)", ".ENA(@)", match.group(2))
    if count != 1:
        raise MutantError(f"ENA of gate {gate.name} is not connected to {gate.enable} in the text")

    if kind == "shut":
        return text[:match.start()] + match.group(1) + pins.replace("@", "1'b0") + match.group(3) + text[match.end():]
    if kind == "open":
        return text[:match.start()] + match.group(1) + pins.replace("@", "1'b1") + match.group(3) + text[match.end():]

    # The added flop takes the same clock as the gate, so the gate sees the
    # enable of the cycle before.
    delay = (f" wire gate_mutant_enable;\n"
             f" {DELAY_CELL} gate_mutant_delay (.CLK({gate.clock}),\n"
             f"    .D({gate.enable}),\n"
             f"    .Q(gate_mutant_enable));\n")
    return (text[:match.start()] + delay + match.group(1) + pins.replace("@", "gate_mutant_enable") +
            match.group(3) + text[match.end():])


# ============================================================================
# Runs
# ============================================================================

class Level:
    def __init__(self, name, netlist_path, module, before, after, selectors):
        self.name = name
        self.netlist = os.path.abspath(netlist_path)
        self.module = module
        self.before = before
        self.after = after
        self.selectors = selectors


def safe(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def write_list(folder, cells, level, netlist_path, bench):
    os.makedirs(folder, exist_ok=True)
    # The cell list names its files from the project root, and each run
    # starts in its own folder.
    with open(cells) as handle:
        lines = [os.path.abspath(line.strip()) for line in handle if line.strip()]
    lines += [os.path.abspath(path) for path in level.before]
    lines.append(os.path.abspath(netlist_path))
    lines += [os.path.abspath(path) for path in level.after + bench]
    with open(os.path.join(folder, "bench.f"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_one(folder, simulate, test, limit):
    log = os.path.join(folder, f"{test}.log")
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(shlex.split(simulate) + [f"+test={test}"], cwd=folder, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    seconds = time.time() - start
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    bench = [line for line in lines if line.startswith("BENCH ")]
    checks = [line for line in lines if line.startswith("CHECK ")]
    return status, bench, checks, seconds, log


def verdict(result, needs_check):
    status, bench, checks, _, _ = result
    if any(line.startswith("BENCH FAIL") for line in bench):
        return "bench"
    if any(line.startswith("CHECK FAIL") for line in checks):
        return "pulses"
    passed = status == 0 and bench and bench[-1] == "BENCH PASS"
    if needs_check:
        passed = passed and checks and checks[-1].startswith("CHECK PASS")
    return "pass" if passed else "none"


def run_case(case, args):
    level, gate, kind, folder = case
    needs_check = level.name == "top" and bool(args.pulse_check)
    outcome = None
    for test in args.tests[level.name]:
        result = run_one(folder, args.simulate, test, args.limit)
        found = verdict(result, needs_check)
        if found == "none":
            return case, ("none", test, result[4])
        if kind is None:
            if found != "pass":
                return case, ("fail", test, result[4])
            continue
        if found in ("bench", "pulses"):
            outcome = (found, test, result[4])
            break
    if outcome is None:
        outcome = ("pass", " ".join(args.tests[level.name]), "")
    if outcome[0] == "pass" or kind is None:
        return case, outcome
    os.remove(os.path.join(folder, "netlist.v"))
    return case, outcome


# ============================================================================
# Main
# ============================================================================

def parse():
    parser = argparse.ArgumentParser(description="Clock gate mutants of the gated netlists")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--bench", required=True, help="model and bench files, in order")
    parser.add_argument("--pulse-check", default="", help="bench file of the top's pulse counts")
    parser.add_argument("--simulate", required=True, help="simulator command that reads bench.f")
    parser.add_argument("--limit", type=int, default=900)
    parser.add_argument("--jobs", type=int, default=3)
    for level in ("tile", "top"):
        parser.add_argument(f"--{level}-netlist", required=True)
        parser.add_argument(f"--{level}-module", required=True)
        parser.add_argument(f"--{level}-before", default="", help="files ahead of the netlist")
        parser.add_argument(f"--{level}-after", default="", help="files after the netlist")
        parser.add_argument(f"--{level}-gates", required=True, help="gate instances or registers")
        parser.add_argument(f"--{level}-tests", required=True)
    args = parser.parse_args()
    args.tests = {level: getattr(args, f"{level}_tests").split() for level in ("tile", "top")}
    return args


def main():
    args = parse()
    bench = args.bench.split()
    needed = [args.cells] + bench + ([args.pulse_check] if args.pulse_check else [])
    for path in needed:
        if not os.path.isfile(path):
            netlist.fail(f"gate-mutants: {path} is missing")
    if shutil.which(shlex.split(args.simulate)[0]) is None:
        netlist.fail(f"gate-mutants: the simulator {shlex.split(args.simulate)[0]} is not on PATH")
    if args.jobs < 1 or args.jobs > 3:
        netlist.fail("gate-mutants: at most 3 simulations may run at once")

    levels = []
    for name in ("tile", "top"):
        level = Level(name, getattr(args, f"{name}_netlist"), getattr(args, f"{name}_module"),
                      getattr(args, f"{name}_before").split(), getattr(args, f"{name}_after").split(),
                      getattr(args, f"{name}_gates").split())
        if name == "top" and args.pulse_check:
            level.after.append(args.pulse_check)
        for path in level.before + level.after + [level.netlist]:
            if not os.path.isfile(path):
                netlist.fail(f"gate-mutants: {path} is missing")
        if not args.tests[name]:
            netlist.fail(f"gate-mutants: no bench test is named for the {name}")
        levels.append(level)

    # Mutant netlists
    shutil.rmtree(args.work, ignore_errors=True)
    cases = []
    try:
        for level in levels:
            with open(level.netlist) as handle:
                text = handle.read()
            gates, clocked_by = find_gates(level.netlist, level.module)
            chosen = select(gates, clocked_by, level.selectors)
            folder = os.path.join(args.work, level.name, "unmutated")
            write_list(folder, args.cells, level, level.netlist, bench)
            cases.append((level, None, None, folder))
            for gate in chosen:
                for kind in KINDS:
                    folder = os.path.join(args.work, level.name, f"{safe(gate.name)}.{kind}")
                    os.makedirs(folder)
                    path = os.path.join(folder, "netlist.v")
                    with open(path, "w") as handle:
                        handle.write(mutate(text, gate, kind))
                    write_list(folder, args.cells, level, path, bench)
                    cases.append((level, gate, kind, folder))
    except (MutantError, OSError) as error:
        netlist.fail(f"gate-mutants: {error}")
    print(f"{len(cases) - len(levels)} mutants of {sum(1 for case in cases if case[2] == 'shut')} gates, "
          f"{args.jobs} runs at once")

    # Runs
    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda case: run_case(case, args), cases))

    # Table
    failed = 0
    rows = []
    for (level, gate, kind, folder), (found, test, log) in results:
        if gate is None:
            if found != "pass":
                print(f"CHECK FAIL gate-mutants: the unmutated {level.name} netlist gives "
                      f"{'no verdict' if found == 'none' else 'a failure'} in test={test}, log {log}")
                failed += 1
            else:
                print(f"unmutated {level.name}: passes test={' '.join(args.tests[level.name])}")
            continue
        registers = " ".join(sorted(gate.registers)[:1] + (["..."] if len(gate.registers) > 1 else []))
        if found == "bench":
            outcome = f"caught by the bench, test={test}"
        elif found == "pulses":
            outcome = f"caught by the pulse check, test={test}"
        elif found == "none":
            outcome = f"no verdict in test={test}, log {log}"
            failed += 1
        elif kind == "open" and level.name == "top":
            outcome = "survived, changes only power"
        elif kind == "open":
            outcome = "survived, no changed value reaches an output"
        else:
            outcome = f"SURVIVED test={test}, netlist {folder}/netlist.v"
            failed += 1
        rows.append((level.name, gate.name, registers, KIND_TEXT[kind], outcome))

    widths = [max(len(row[column]) for row in rows) for column in range(4)] if rows else [0] * 4
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[4])
    with open(os.path.join(args.work, "results.txt"), "w") as handle:
        for row in rows:
            handle.write("\t".join(row) + "\n")

    print(f"FIGURE gate_mutants_seconds {time.time() - start:.0f}")
    caught = sum(1 for row in rows if row[4].startswith("caught"))
    if failed:
        print(f"CHECK FAIL gate-mutants: {failed} failures among {len(rows)} mutants and {len(levels)} unmutated netlists")
        sys.exit(1)
    print(f"CHECK PASS gate-mutants: {caught} of {len(rows)} mutants caught, every survivor held open")


if __name__ == "__main__":
    main()
