#!/usr/bin/env python3
# ============================================================================
# liberty_check.py    Liberty abstract against flat port timing
# ============================================================================

import argparse
import bisect
import re
import sys

# Arc kinds and the Liberty tables that hold them, by data edge
CHECK_KINDS = {"setup_rising": "setup", "hold_rising": "hold"}
GATE_KINDS = ("late", "early", "through")
CHECK_TABLES = {"rise_constraint": "rise", "fall_constraint": "fall"}
GATE_TABLES = {"cell_rise": "rise", "cell_fall": "fall"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in TOKEN.finditer(text):
        yield match.group(0)


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


def parse_liberty(path):
    stream = list(tokens(open(path).read()))
    position = 0
    root = Group("root", [])
    stack = [root]
    while position < len(stream):
        word = stream[position]
        if word == "}":
            stack.pop()
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            position += 1
            continue
        if word == ";":
            position += 1
            continue
        following = stream[position + 1] if position + 1 < len(stream) else ""
        if following == ":":
            end = position + 2
            while end < len(stream) and stream[end] not in (";", "}"):
                end += 1
            stack[-1].attrs[word] = " ".join(unquote(w) for w in stream[position + 2:end])
            position = end
            continue
        if following == "(":
            end = position + 2
            args = []
            while end < len(stream) and stream[end] != ")":
                if stream[end] != ",":
                    args.append(unquote(stream[end]))
                end += 1
            end += 1
            if end < len(stream) and stream[end] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 1
            else:
                stack[-1].complex.setdefault(word, []).append(args)
                position = end
            continue
        raise CheckError(f"{path}: unexpected '{word}' near token {position}")
    if len(stack) != 1:
        raise CheckError(f"{path}: {len(stack) - 1} groups left open")
    libraries = [g for g in root.groups if g.kind == "library"]
    if len(libraries) != 1:
        raise CheckError(f"{path}: expected one library group")
    return libraries[0]


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


class Table:
    def __init__(self, variables, axes, values):
        self.variables = variables
        self.axes = axes
        self.values = values

    def at(self, point):
        # Linear inside the table and beyond its edges, as the timer does.
        coords = [point[name] for name in self.variables]
        if len(self.axes) == 0:
            return self.values[0]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.values, coords[0])
        if len(self.axes) > 2:
            raise CheckError("tables of three axes are not read")
        rows = len(self.axes[0])
        columns = len(self.axes[1])
        if len(self.values) != rows * columns:
            raise CheckError("table size does not match its axes")
        low, high, weight = bracket(self.axes[0], coords[0])
        row_low = self.values[low * columns:(low + 1) * columns]
        row_high = self.values[high * columns:(high + 1) * columns]
        first = interpolate(self.axes[1], row_low, coords[1])
        second = interpolate(self.axes[1], row_high, coords[1])
        return first + (second - first) * weight


def bracket(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = bisect.bisect_right(axis, value) - 1
    index = min(max(index, 0), len(axis) - 2)
    span = axis[index + 1] - axis[index]
    return index, index + 1, (value - axis[index]) / span


def interpolate(axis, values, value):
    low, high, weight = bracket(axis, value)
    return values[low] + (values[high] - values[low]) * weight


def read_abstract(path):
    library = parse_liberty(path)
    time_unit = library.attrs.get("time_unit", "")
    capacitance = library.complex.get("capacitive_load_unit", [[""]])[0]
    if time_unit != "1ps" or capacitance[:2] != ["1", "fF"]:
        raise CheckError(f"{path}: units are {time_unit} and {capacitance}, expected 1ps and 1 fF")
    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            variables = [group.attrs[f"variable_{n}"] for n in (1, 2, 3) if f"variable_{n}" in group.attrs]
            axes = [numbers(group.complex[f"index_{n}"][0]) for n in range(1, len(variables) + 1)]
            templates[group.args[0]] = (variables, axes)
    cells = [g for g in library.groups if g.kind == "cell"]
    if len(cells) != 1:
        raise CheckError(f"{path}: expected one cell")

    pins = {}
    pin_caps = {}
    arcs = {}
    for pin in walk_pins(cells[0]):
        name = pin.args[0]
        pins[name] = pin.attrs.get("direction", "")
        capacitance = float(pin.attrs.get("capacitance", 0.0))
        pin_caps[name] = {transition: float(pin.attrs.get(f"{transition}_capacitance", capacitance))
                          for transition in ("rise", "fall")}
        for timing in (g for g in pin.groups if g.kind == "timing"):
            timing_type = timing.attrs.get("timing_type", "combinational")
            related = timing.attrs.get("related_pin", "")
            if timing_type in CHECK_KINDS:
                kind = CHECK_KINDS[timing_type]
                edges = CHECK_TABLES
            elif timing_type == "rising_edge":
                # Early times stand in the groups with an sdf_cond.
                kind = "early" if "sdf_cond" in timing.attrs else "late"
                edges = GATE_TABLES
            elif timing_type == "combinational":
                kind = "through"
                edges = GATE_TABLES
            else:
                continue
            for table in (g for g in timing.groups if g.kind in edges):
                if table.args[0] == "scalar":
                    variables, axes = [], []
                elif table.args[0] in templates:
                    variables, axes = templates[table.args[0]]
                else:
                    raise CheckError(f"{path}: pin {name} uses the unknown template {table.args[0]}")
                for number, key in enumerate(("index_1", "index_2"), start=0):
                    if key in table.complex:
                        axes = list(axes)
                        axes[number] = numbers(table.complex[key][0])
                values = numbers(table.complex["values"][0])
                key = (kind, name, related, edges[table.kind])
                if key in arcs:
                    raise CheckError(f"{path}: two {kind} {key[3]} arcs at {name} from {related}")
                arcs[key] = Table(variables, axes, values)
    return pins, pin_caps, arcs


def walk_pins(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from walk_pins(child)


# ----------------------------------------------------------------------------
# Flat figures
# ----------------------------------------------------------------------------

def read_flat(path):
    ports = {}
    arcs = {}
    others = []
    derates = {}
    for number, line in enumerate(open(path), start=1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "port" and len(fields) == 3:
            ports[fields[1]] = fields[2]
        elif fields[0] in CHECK_KINDS.values() and len(fields) == 9:
            kind, port, clock, transition, clock_slew, data_slew, value, far, _ = fields
            arcs[(kind, port, clock, transition)] = {
                "point": {"related_pin_transition": float(clock_slew),
                          "constrained_pin_transition": float(data_slew)},
                "value": float(value), "far": far}
        elif fields[0] in GATE_KINDS and len(fields) == 9:
            kind, port, related, transition, slew, load, value, far, _ = fields
            # A gate arc reached from both edges of an input keeps its worst.
            key = (kind, port, related, transition)
            if key in arcs:
                kept = arcs[key]["value"]
                if (kept <= float(value)) if kind == "early" else (kept >= float(value)):
                    continue
            arcs[key] = {
                "point": {"input_net_transition": float(slew),
                          "total_output_net_capacitance": float(load)},
                "value": float(value), "far": far}
        elif fields[0] == "derate" and len(fields) == 3 and fields[1] in ("early", "late"):
            derates[fields[1]] = float(fields[2])
        elif fields[0] == "other" and len(fields) == 3:
            others.append(f"{fields[1]}: {fields[2]}")
        elif fields[0] == "end" and len(fields) == 2:
            if set(derates) != {"early", "late"}:
                raise CheckError(f"{path}: the early and late cell derates are not both given")
            return ports, arcs, others, derates, int(fields[1])
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
    raise CheckError(f"{path}: no end line, so the timing session did not finish")


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare a Liberty abstract with flat port timing.")
    parser.add_argument("liberty")
    parser.add_argument("flat")
    parser.add_argument("--bound", type=float, required=True, help="largest difference in ps")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        pins, pin_caps, abstract = read_abstract(args.liberty)
        ports, flat, others, derates, flat_count = read_flat(args.flat)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL: {error}")
        return 1
    faults = list(others)
    for name in sorted(set(ports) - set(pins)):
        faults.append(f"port {name} is in the netlist and not in the abstract")
    for name in sorted(set(pins) - set(ports)):
        faults.append(f"pin {name} is in the abstract and not in the netlist")
    for name in sorted(set(pins) & set(ports)):
        if pins[name] != ports[name]:
            faults.append(f"port {name} is {ports[name]} in the netlist and {pins[name]} in the abstract")
    for key in sorted(set(flat) - set(abstract)):
        faults.append("{} {} from {} {}: flat path without an abstract arc".format(*key))
    for key in sorted(set(abstract) - set(flat)):
        faults.append("{} {} from {} {}: abstract arc without a flat path".format(*key))

    # The timer of the level above adds an output pin's own capacitance, the
    # top's wire to the pin, to the load, and scales gate arcs, not checks,
    # by its cell derates. The view is read the same way here.
    rows = []
    for key in sorted(set(flat) & set(abstract)):
        kind, port, _, transition = key
        point = dict(flat[key]["point"])
        scale = 1.0
        if kind in GATE_KINDS:
            point["total_output_net_capacitance"] += pin_caps[port][transition]
            scale = derates["early" if kind == "early" else "late"]
        try:
            model = abstract[key].at(point) * scale
        except (CheckError, KeyError) as error:
            faults.append("{} {} from {} {}: ".format(*key) + str(error))
            continue
        rows.append((key, model, flat[key]["value"], model - flat[key]["value"], flat[key]["far"]))

    with open(args.report, "w") as report:
        report.write("# kind\tport\tclock\tedge\tabstract_ps\tflat_ps\tdifference_ps\tregister\n")
        for key, model, value, difference, far in rows:
            report.write("{}\t{}\t{}\t{}\t{:.2f}\t{:.2f}\t{:+.2f}\t{}\n".format(*key, model, value, difference, far))

    print(f"liberty {len(rows)} arcs compared from {flat_count} flat paths, bound {args.bound:.1f} ps")
    print(f"{'kind':<6} {'arcs':>5} {'largest':>9}  {'mean':>7}  port")
    worst = 0.0
    for kind in list(CHECK_KINDS.values()) + list(GATE_KINDS):
        chosen = [row for row in rows if row[0][0] == kind]
        if not chosen:
            continue
        top = max(chosen, key=lambda row: abs(row[3]))
        mean = sum(row[3] for row in chosen) / len(chosen)
        worst = max(worst, abs(top[3]))
        print(f"{kind:<6} {len(chosen):>5} {top[3]:>+9.2f}  {mean:>+7.2f}  {top[0][1]} {top[0][3]} ({top[4]})")
        if abs(top[3]) > args.bound:
            over = sum(1 for row in chosen if abs(row[3]) > args.bound)
            faults.append(f"{kind}: {over} arcs differ by more than {args.bound:.1f} ps, worst {top[3]:+.2f} ps at {top[0][1]}")
    if not rows:
        faults.append("no arc was compared")

    for fault in faults[:40]:
        print(f"  {fault}")
    if len(faults) > 40:
        print(f"  and {len(faults) - 40} more")
    if faults:
        print(f"FAIL: abstract against flat timing, {len(faults)} faults, largest difference {worst:.2f} ps")
        return 1
    print(f"PASS: abstract against flat timing, largest difference {worst:.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
