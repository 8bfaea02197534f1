#!/usr/bin/env python3
# ============================================================================
# power_groups.py    Sign-off power by unit and by group
# ============================================================================

import argparse
import glob
import json
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

HERE = os.path.dirname(os.path.abspath(__file__))
LIB_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
LIB_FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
LIB_VTS = ("RVT", "LVT", "SLVT")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "CO", "S"}
CLOCK_PINS = {"CLK"}
SCAN_PINS = {"SI", "SE"}
GROUPS = ("clock_tree", "reg_clock", "reg_data", "comb", "leakage")
COUNTS = ("registers", "clock_cells", "clock_gates", "comb_cells", "physical_cells")
TOLERANCE = 0.01
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

# Register groups finer than a unit. The first pattern that matches a
# register's name wins, and a register that matches none stays in its unit.
REGISTER_GROUPS = {
    "ssr_tile": (
        ("u_accum near and sums", r"^u_accum\.(near|wsum|dsum|nsum|csum)\["),
        ("u_accum read_data", r"^u_accum\.read_data\["),
        ("g_lane[*] dx1", r"^g_lane\[\d+\]\.u_lane\.dx1\["),
        ("g_lane[*] pipeline", r"^g_lane\[\d+\]\."),
    ),
    "ssr_top": (
        ("u_input beat", r"^u_input\.beat_"),
        ("u_input trunk", r"^u_input\.trunk_"),
        ("u_input other", r"^u_input\."),
    ),
}


class Failure(Exception):
    pass


def need(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"{what} is missing or empty: {path}")
    return path


def read_instances(path):
    """The sign-off's table: instance, cell, internal, switching, leakage, total (W)."""
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                raise Failure(f"{path}:{number}: {len(fields)} fields, 6 expected: {line.strip()[:80]}")
            try:
                values = [float(x) for x in fields[2:6]]
            except ValueError:
                raise Failure(f"{path}:{number}: not a number: {line.strip()[:80]}")
            if any(math.isnan(v) for v in values) or abs(values[3] - sum(values[:3])) > 1e-9 + 1e-6 * abs(values[3]):
                raise Failure(f"{path}:{number}: total is not the sum of its parts: {line.strip()[:80]}")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise Failure(f"{path}: no instance")
    return rows


def read_report(path):
    try:
        report = json.load(open(path))
        figures = report["figures"]
        return float(figures["power_mw"]), float(figures.get("macro_power_mw") or 0.0)
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: cannot read power_mw: {error}")


def read_activity(path):
    """Transition density (per second) and duty of every pin that the sign-off set."""
    values = {}
    closed = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            # The file ends with the loop that applies the table.
            if line.startswith("foreach "):
                closed = True
                break
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise Failure(f"{path}:{number}: cannot parse: {line[:80]}")
            try:
                density, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise Failure(f"{path}:{number}: not a number: {line[:80]}")
            if not (density >= 0 and 0 <= duty <= 1):
                raise Failure(f"{path}:{number}: density or duty out of range: {line[:80]}")
            values[re.sub(r"\\(.)", r"\1", match.group(1))] = (density, duty)
    if not closed:
        raise Failure(f"{path}: no closing loop, the file is cut short")
    if not values:
        raise Failure(f"{path}: no activity")
    return values


def clock_sources(path):
    """Ports and pins where the run's mode defines its clocks."""
    sources = []
    text = open(path).read()
    for match in re.finditer(r"create(?:_generated)?_clock\b[^\n]*\[get_(ports|pins)\s+\{?([^}\]]+)\}?\]\s*$", text, re.M):
        sources += match.group(2).split()
    if not sources:
        raise Failure(f"{path}: no clock defined")
    return sources


def libraries():
    libs = []
    for family in LIB_FAMILIES:
        for vt in LIB_VTS:
            found = [f for f in glob.glob(f"{LIB_DIR}/asap7sc7p5t_{family}_{vt}_TT_nldm_*.lib*") if "FAKE" not in f]
            if len(found) != 1:
                raise Failure(f"TT library of {family} {vt}: {len(found)} files")
            libs += found
    return libs


def run_split(args, run, top_name, out):
    """Register internal power, annotated and with the data pins held still."""
    libs = libraries()
    macro_libs = sorted(glob.glob(os.path.join(run, "power", "macro*.lib")))
    env = dict(os.environ,
               PG_LIBS=" ".join(libs + macro_libs), PG_NETLIST=args.netlist, PG_TOP=top_name,
               PG_SPEF=args.spef, PG_PORTS=os.path.join(run, "power", "ports.sdc"),
               PG_ACTIVITY=os.path.join(run, "activity", "activity.tcl"),
               PG_SEQ=REGISTER.pattern, PG_CLOCK_PINS=" ".join(sorted(CLOCK_PINS)), PG_OUT=out)
    log = out + ".log"
    with open(log, "w") as handle:
        code = subprocess.call([args.sta, "-no_splash", "-exit", os.path.join(HERE, "power_split.tcl")],
                               env=env, stdout=handle, stderr=subprocess.STDOUT)
    if code != 0 or "POWER_SPLIT FINISHED" not in open(log).read():
        raise Failure(f"OpenSTA split failed (exit {code}), see {log}")


def read_split(path):
    rows = {}
    with open(path) as handle:
        handle.readline()
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise Failure(f"{path}:{number}: {len(fields)} fields, 7 expected")
            try:
                rows[fields[0]] = (fields[1], *[float(x) for x in fields[2:6]],
                                   float(fields[6]) if fields[6] else None)
            except ValueError:
                raise Failure(f"{path}:{number}: not a number: {line.strip()[:80]}")
    return rows


def plain(name):
    return name[1:] if name.startswith("\\") else name


def unit_of_name(name, level):
    return name.split(".", 1)[0] if "." in name else None


def classify(modules, top, sources):
    """Cell kinds, clock tree cells and the unit of every cell."""
    kit = {}
    for inst in top.instances:
        kit[plain(inst.name)] = inst
    drivers, loads = {}, defaultdict(list)
    for name, inst in kit.items():
        for pin, net in inst.pins.items():
            net = net.strip()
            if not net or net.startswith("1'b") or net.startswith("{"):
                continue
            net = plain(net)
            if pin in OUTPUT_PINS and inst.master not in modules:
                drivers.setdefault(net, []).append((name, pin))
            else:
                loads[net].append((name, pin))

    def kind(inst):
        master = inst.master
        if netlist.PHYSICAL.match(master):
            return "physical"
        if not netlist.KIT_CELL.match(master):
            return "macro"
        if REGISTER.match(master):
            return "register"
        if CLOCK_GATE.match(master):
            return "clock_gate"
        return "comb"

    kinds = {name: kind(inst) for name, inst in kit.items()}

    # Clock nets: forward from a clock source through every cell but the
    # registers and macros. A clock gate passes its clock pin only.
    def clock_cone(starts):
        nets = set()
        front = [plain(s) for s in starts]
        while front:
            net = front.pop()
            if net in nets:
                continue
            nets.add(net)
            for name, pin in loads.get(net, ()):
                k = kinds[name]
                if k in ("register", "macro", "physical"):
                    continue
                if k == "clock_gate" and pin not in CLOCK_PINS:
                    continue
                for opin, onet in kit[name].pins.items():
                    if opin in OUTPUT_PINS and onet.strip():
                        front.append(plain(onet.strip()))
        return nets

    clock_nets = clock_cone(sources)

    register_clocks = defaultdict(set)
    for source in sources:
        for net in clock_cone([source]):
            for name, pin in loads.get(net, ()):
                if kinds[name] == "register" and pin in CLOCK_PINS:
                    register_clocks[name].add(source)

    clock_cells = set()
    for net in clock_nets:
        for name, pin in drivers.get(net, ()):
            if kinds[name] in ("comb", "clock_gate"):
                clock_cells.add(name)

    # Units: registers by name; other cells by the registers that their
    # forward cone reaches (clock cells at the clock pin, logic at the data).
    units = {}
    for name, k in kinds.items():
        if k == "register":
            units[name] = unit_of_name(name, None) or "(level)"
        elif k == "macro":
            units[name] = name
    memo = {}

    def cone(start):
        # iterative post-order over the cell graph
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if name in memo and not done:
                continue
            outs = [plain(n.strip()) for p, n in kit[name].pins.items() if p in OUTPUT_PINS and n.strip()]
            if not done:
                memo[name] = None  # in progress
                stack.append((name, True))
                for net in outs:
                    for load, pin in loads.get(net, ()):
                        if kinds[load] in ("comb", "clock_gate") and load not in memo:
                            stack.append((load, False))
                continue
            found = set()
            for net in outs:
                for load, pin in loads.get(net, ()):
                    k = kinds[load]
                    if k == "register":
                        if pin in SCAN_PINS:
                            continue
                        if name in clock_cells and pin not in CLOCK_PINS:
                            continue
                        found.add(units[load])
                    elif k == "macro":
                        found.add("(tiles)")
                    elif k in ("comb", "clock_gate"):
                        found |= memo.get(load) or set()
                if net in ports_out:
                    found.add("(output ports)")
            memo[name] = found
        return memo[start]

    ports_out = set()
    for statement in re.findall(r"\boutput\s+(?:\[[^\]]*\]\s*)?([^;]+);", open_text):
        ports_out |= {plain(p.strip()) for p in statement.split(",")}
    for name, k in kinds.items():
        if k in ("comb", "clock_gate") and name not in units:
            hierarchical = unit_of_name(name, None)
            if hierarchical and name not in clock_cells:
                units[name] = hierarchical
                continue
            found = cone(name) or set()
            real = {u for u in found if not u.startswith("(")}
            if len(real) == 1:
                units[name] = real.pop()
            elif len(real) > 1:
                units[name] = "(shared)"
            elif found:
                units[name] = sorted(found)[0]
            else:
                units[name] = "(none)"
        elif k == "physical":
            units[name] = "(physical)"
    return kinds, clock_cells, units, register_clocks


open_text = ""


def main():
    global open_text
    parser = argparse.ArgumentParser(description="Sign-off power by unit and group, and register loads.")
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--top", help="top module (default: the netlist's root)")
    parser.add_argument("--spef", help="parasitics (default: the run's parasitics/TT.spef)")
    parser.add_argument("--split", help="a table of scripts/power_split.tcl to reuse")
    parser.add_argument("--sta", default=os.environ.get("STA", "sta"))
    parser.add_argument("--out", required=True, help="folder to write")
    args = parser.parse_args()

    try:
        run = args.run
        report = need(os.path.join(run, "report.json"), "report")
        table = need(os.path.join(run, "power", "instances.tsv"), "power table")
        need(os.path.join(run, "power", "mode.sdc"), "mode constraints")
        need(os.path.join(run, "power", "ports.sdc"), "port loads")
        need(os.path.join(run, "activity", "activity.tcl"), "activity")
        need(args.netlist, "netlist")
        args.spef = args.spef or os.path.join(run, "parasitics", "TT.spef")
        need(args.spef, "parasitics")
        os.makedirs(args.out, exist_ok=True)

        power_mw, macro_mw = read_report(report)
        rows = read_instances(table)
        sources = clock_sources(os.path.join(run, "power", "mode.sdc"))
        activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
        try:
            modules = netlist.read(args.netlist)
            top = netlist.pick_top(modules, args.top)
        except netlist.NetlistError as error:
            raise Failure(str(error))
        open_text = netlist.strip_comments(open(args.netlist).read())
        kinds, clock_cells, units, register_clocks = classify(modules, top, sources)

        split_path = args.split or os.path.join(args.out, "split.tsv")
        if not args.split:
            run_split(args, run, plain(top.name), split_path)
        split = read_split(need(split_path, "split table"))

        # Every instance of the power table must be in the netlist and back.
        names = {n for n, k in kinds.items() if k != "physical"}
        listed = {n for n, r in rows.items() if not netlist.PHYSICAL.match(r[0])}
        if names != listed:
            extra, missing = sorted(listed - names)[:5], sorted(names - listed)[:5]
            raise Failure(f"power table and netlist differ: table only {extra}, netlist only {missing}")

        cycles_per_s = {}
        for source in sources:
            key = source.replace("/", ".")
            if key not in activity or activity[key][0] <= 0:
                raise Failure(f"clock source {source} has no activity")
            cycles_per_s[source] = activity[key][0] / 2
        instances = {plain(inst.name): inst for inst in top.instances}
        patterns = [(label, re.compile(pattern)) for label, pattern in REGISTER_GROUPS.get(plain(top.name), ())]

        table_out = defaultdict(lambda: defaultdict(float))
        counts = defaultdict(lambda: defaultdict(int))
        group_loads = defaultdict(lambda: defaultdict(float))
        unclocked, silent, stray_gates = [], [], []
        own_w = 0.0
        sta_w = 0.0
        for name, (cell, internal, switching, leakage, total) in rows.items():
            k = kinds.get(name, "physical")
            unit = units.get(name, "(physical)")
            if k == "macro":
                continue
            own_w += total
            if name in split:
                sta_w += sum(split[name][1:4])
            t = table_out[unit]
            t["leakage"] += leakage
            if k == "physical":
                counts[unit]["physical_cells"] += 1
            elif k == "register":
                held = split.get(name, (None,) * 6)[5]
                if held is None:
                    raise Failure(f"no held power for register {name}")
                # The sign-off's internal power is split in the ratio of the
                # annotated and held runs of OpenSTA.
                annotated = split[name][1]
                clock = internal if annotated <= 0 else internal * min(1.0, held / annotated)
                t["reg_clock"] += clock
                t["reg_data"] += internal - clock + switching
                counts[unit]["registers"] += 1

                # Load fraction from the output pin
                group = next((label for label, pattern in patterns if pattern.match(name)), unit)
                clocks = register_clocks.get(name)
                if not clocks:
                    unclocked.append(name)
                    continue
                pins = [p for p in ("Q", "QN") if instances[name].pins.get(p, "").strip()]
                key = f"{name}.{pins[0]}" if pins else None
                if key not in activity or f"{name}.CLK" not in activity:
                    silent.append(name)
                    continue
                # A register behind a clock mux counts cycles of its fastest clock.
                cycles = max(cycles_per_s[c] for c in clocks)
                fraction = activity[key][0] / cycles
                g = group_loads[group]
                g["registers"] += 1
                g["load_sum"] += fraction
                g["never"] += fraction == 0
                g["clocked_sum"] += activity[f"{name}.CLK"][0] / 2 / cycles
                g["reg_clock_w"] += clock
                g["reg_data_w"] += internal - clock + switching
            elif name in clock_cells:
                t["clock_tree"] += internal + switching
                counts[unit]["clock_cells"] += 1
                if CLOCK_GATE.match(cell):
                    counts[unit]["clock_gates"] += 1
            else:
                t["comb"] += internal + switching
                counts[unit]["comb_cells"] += 1
                if CLOCK_GATE.match(cell):
                    stray_gates.append(name)

        own_mw = own_w * 1e3
        expected_own = power_mw - macro_mw
        problems = []
        if abs(own_mw - expected_own) > TOLERANCE * expected_own:
            problems.append(f"own power {own_mw:.4f} mW against report {expected_own:.4f} mW")
        if abs(own_mw + macro_mw - power_mw) > TOLERANCE * power_mw:
            problems.append(f"total {own_mw + macro_mw:.4f} mW against report {power_mw:.4f} mW")
        if abs(sta_w * 1e3 - own_mw) > TOLERANCE * own_mw:
            problems.append(f"OpenSTA's annotated power {sta_w * 1e3:.4f} mW against the table's {own_mw:.4f} mW")
        if stray_gates:
            problems.append(f"{len(stray_gates)} clock gates outside the clock tree, first {stray_gates[0]}")
        if unclocked:
            problems.append(f"{len(unclocked)} registers reached by no clock source, first {unclocked[0]}")
        if silent:
            problems.append(f"{len(silent)} registers without output or clock activity, first {silent[0]}")

        # Power by unit
        order = sorted(table_out, key=lambda u: (u.startswith("("), u))
        with open(os.path.join(args.out, "power_groups.tsv"), "w") as handle:
            handle.write("unit\t" + "\t".join(f"{g}_mw" for g in GROUPS) + "\ttotal_mw\t" + "\t".join(COUNTS) + "\n")
            for unit in order + ["(total own)"]:
                if unit == "(total own)":
                    values = {g: sum(table_out[u][g] for u in order) for g in GROUPS}
                    c = {k: sum(counts[u][k] for u in order) for k in COUNTS}
                else:
                    values, c = table_out[unit], counts[unit]
                handle.write(unit + "\t" + "\t".join(f"{values[g] * 1e3:.4f}" for g in GROUPS) +
                             f"\t{sum(values[g] for g in GROUPS) * 1e3:.4f}" +
                             "".join(f"\t{c[k]}" for k in COUNTS) + "\n")

        # Loads by register group
        load_rows = {}
        for group in sorted(group_loads, key=lambda u: (u.startswith("("), u)):
            g = group_loads[group]
            n = g["registers"]
            load_rows[group] = {"registers": int(n), "load_fraction": g["load_sum"] / n,
                                "never_share": g["never"] / n, "clocked_fraction": g["clocked_sum"] / n,
                                "reg_clock_mw": g["reg_clock_w"] * 1e3, "reg_data_mw": g["reg_data_w"] * 1e3}
        with open(os.path.join(args.out, "register_loads.tsv"), "w") as handle:
            handle.write("group\tregisters\tload_fraction\tnever_share\tclocked_fraction\treg_clock_mw\treg_data_mw\n")
            for group, r in load_rows.items():
                handle.write(f"{group}\t{r['registers']}\t{r['load_fraction']:.4f}\t{r['never_share']:.4f}\t"
                             f"{r['clocked_fraction']:.4f}\t{r['reg_clock_mw']:.4f}\t{r['reg_data_mw']:.4f}\n")

        figures = json.load(open(report)).get("figures", {})
        summary = {"run": os.path.abspath(run), "netlist": os.path.abspath(args.netlist), "spef": os.path.abspath(args.spef),
                   "power_mw": power_mw, "macro_power_mw": macro_mw, "own_mw": own_mw, "sta_annotated_mw": sta_w * 1e3,
                   "signoff_clock_power_mw": figures.get("clock_power_mw"), "workload_ns": figures.get("workload_ns"),
                   "groups_mw": {g: sum(table_out[u][g] for u in order) * 1e3 for g in GROUPS},
                   "clock_sources": sources, "cycles_per_ns": {s: c * 1e-9 for s, c in cycles_per_s.items()},
                   "register_loads": load_rows, "problems": problems}
        json.dump(summary, open(os.path.join(args.out, "summary.json"), "w"), indent=2)
        print(open(os.path.join(args.out, "power_groups.tsv")).read(), end="")
        print(open(os.path.join(args.out, "register_loads.tsv")).read(), end="")
        print(f"power_mw {power_mw:.4f} macro_power_mw {macro_mw:.4f} own {own_mw:.4f} "
              f"sta annotated {sta_w * 1e3:.4f} with tiles {own_mw + macro_mw:.4f}")
        print("clock cycles per ns " + ", ".join(f"{s} {c * 1e-9:.5f}" for s, c in cycles_per_s.items()) +
              f", workload {figures.get('workload_ns')} ns")
        if problems:
            raise Failure("; ".join(problems))
        print("POWER GROUPS PASS")
    except Failure as error:
        print(f"POWER GROUPS FAIL {error}")
        sys.exit(1)
    except OSError as error:
        print(f"POWER GROUPS FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
