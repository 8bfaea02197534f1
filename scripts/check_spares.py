#!/usr/bin/env python3
# ============================================================================
# check_spares.py    Spare sets of one level against the plan
# ============================================================================

import argparse
import collections
import csv
import re
import sys

# Every cell lies within this distance of a full set (Pitcairn-SSR
# Specification, section 13.3), measured centre to centre, x plus y.
SET_DISTANCE_UM = 25.0
SKIPPED_MASTERS = ("FILLER", "TAPCELL", "DECAP")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def check(condition, message):
    if condition:
        print(f"pass  {message}")
    else:
        fail(message)


def read_plan(path):
    with open(path) as handle:
        return list(csv.DictReader(line for line in handle if not line.startswith("#") and line.strip()))


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for match in re.finditer(r"MACRO (\S+)(.*?)END \1", text, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", text[start:text.index("END COMPONENTS", start)], re.S | re.M):
        place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(3))
        if not place:
            fail(f"component {match.group(1)} is not placed")
            continue
        components[match.group(1)] = (match.group(2), int(place.group(2)) / dbu, int(place.group(3)) / dbu)
    pins = collections.defaultdict(dict)
    start = text.index("\nNETS")
    for match in re.finditer(r"^\s*- (\S+)(.*?);", text[start:text.index("END NETS", start)], re.S | re.M):
        net = match.group(1)
        for connection in re.finditer(r"\( (\S+) (\S+) \)", match.group(2)):
            instance, pin = connection.groups()
            if instance != "PIN":
                pins[instance][pin] = net
    return components, pins


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    plan = read_plan(options.plan)
    kinds = {row["cell"]: int(row["count"]) for row in read_plan(options.cells)}
    sizes = read_sizes(options.lef)
    components, pins = read_def(options.def_file)
    check(len(plan) > 0, f"plan {options.plan} names {len(plan)} sets")

    # Inputs and outputs of each master, from the kit's LEF
    directions = {}
    for path in options.lef:
        text = open(path).read()
        for match in re.finditer(r"MACRO (\S+)(.*?)END \1", text, re.S):
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", match.group(2), re.S):
                kind = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                if kind and not (use and use.group(1) in ("POWER", "GROUND")):
                    directions.setdefault(match.group(1), {})[pin.group(1)] = kind.group(1)

    # Spare sets as placed
    spares = {name: value for name, value in components.items() if unescape(name).startswith("spare_")}
    report = []
    centres = []
    for row in plan:
        prefix = f"spare_{row['set']}_"
        members = {name: value for name, value in spares.items() if unescape(name).startswith(prefix)}
        counts = collections.Counter(master for master, _, _ in members.values())
        flops = sum(int(entry.split(":")[1]) for entry in row["flops"].split())
        expected = dict(kinds)
        expected["SDFHx1_ASAP7_75t_R"] = expected.get("SDFHx1_ASAP7_75t_R", 0) + flops
        wrong = {master: (counts.get(master, 0), count) for master, count in expected.items() if counts.get(master, 0) != count}
        extra = {master: count for master, count in counts.items() if master not in expected}
        check(not wrong and not extra, f"set {row['set']}: {len(members)} cells of the planned kinds and counts"
              + (f", differs {wrong} {extra}" if wrong or extra else ""))
        if not members:
            continue
        xs, ys = [], []
        for master, x, y in members.values():
            width, height = sizes[master]
            xs.append(x + width / 2)
            ys.append(y + height / 2)
        centre = (sum(xs) / len(xs), sum(ys) / len(ys))
        spread = max(abs(x - centre[0]) + abs(y - centre[1]) for x, y in zip(xs, ys))
        offset = abs(centre[0] - float(row["x"])) + abs(centre[1] - float(row["y"]))
        if not wrong and not extra:
            centres.append((row["set"], centre))
        report.append(f"{row['set']:<12} {row['region']:<6} {centre[0]:9.3f} {centre[1]:9.3f} "
                      f"{len(members):3d} cells  offset {offset:5.2f} um  spread {spread:5.2f} um")

        # Ties, open outputs and no chain
        tie_nets = {pins[name].get("L") for name, value in members.items() if value[0].startswith("TIELO")}
        tie_nets.discard(None)
        for name, (master, _, _) in members.items():
            for pin, direction in directions.get(master, {}).items():
                net = pins.get(name, {}).get(pin)
                if direction == "INPUT" and pin != "CLK" and net not in tie_nets:
                    fail(f"{unescape(name)}/{pin} is on {net}, not on its set's tie cell")
                if direction == "OUTPUT" and not master.startswith("TIELO") and net is not None:
                    loads = [instance for instance, connections in pins.items()
                             if instance != name and net in connections.values()]
                    if loads:
                        fail(f"{unescape(name)}/{pin} drives {net}, which has loads")
            # A spare flip-flop is on no chain when its SI is tied and its
            # QN unloaded, which the two tests above hold.
            if master.startswith("SDF") and pins.get(name, {}).get("CLK") is None:
                fail(f"{unescape(name)}/CLK is not on a clock net")

    stray = [unescape(name) for name in spares if not any(unescape(name).startswith(f"spare_{row['set']}_") for row in plan)]
    check(not stray, f"no spare cell outside the planned sets ({len(stray)} found)")

    # Distance from every cell to a full set
    worst = (0.0, "", "")
    far = 0
    for name, (master, x, y) in components.items():
        if master.startswith(SKIPPED_MASTERS) or master not in sizes or unescape(name).startswith("spare_"):
            continue
        if not master.endswith(("_R", "_L", "_SL")):
            continue
        width, height = sizes[master]
        point = (x + width / 2, y + height / 2)
        best = min(((abs(point[0] - centre[0]) + abs(point[1] - centre[1]), label) for label, centre in centres),
                   default=(float("inf"), "none"))
        if best[0] > SET_DISTANCE_UM:
            far += 1
        if best[0] > worst[0]:
            worst = (best[0], unescape(name), best[1])
    check(far == 0, f"every cell within {SET_DISTANCE_UM} um of a full set: {far} beyond, "
          f"largest {worst[0]:.2f} um ({worst[1]} to set {worst[2]})")

    with open(options.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
        handle.write(f"largest distance {worst[0]:.2f} um ({worst[1]} to set {worst[2]})\n")
    print("\n".join(report))
    if failures:
        print(f"CHECK FAIL spares: {len(failures)} failures")
        return 1
    print("CHECK PASS spares")
    return 0


if __name__ == "__main__":
    sys.exit(main())
