#!/usr/bin/env python3
# ============================================================================
# scan_faults.py    Sampled stuck-at faults against the capture patterns
# ============================================================================

import argparse
import collections
import concurrent.futures
import math
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_capture as capture_script  # noqa: E402
from scan_netlist import ScanError, fail  # noqa: E402

# Cells and pins whose faults the test mode is known to hide, and why
# Spare cells have every input on a tie net and no load, so no pattern can
# detect a fault on them. They are counted apart from the design's faults.
SPARE_REASON = "spare cell, inputs tied and outputs open"

KNOWN_REASONS = [
    (r"u_(core|cfg)_reset_sync\.", r".*", "reset synchronizer, bypassed while test_mode is 1"),
    (r"u_clamp\d*\.", r"B", "clamp pass input, held at 1 by test_mode"),
    (r"u_tile_clock_gate\.", r".*", "tile clock gate, enabled by test_mode"),
    (r"u_\w+\.u_(beat_)?clock_gate\.", r"ENA|SE", "clock gate, enabled by test_mode"),
    (r"u_clock_mux_(core|cfg)\.", r".*", "root clock mux, functional clock held low"),
    (r"spare_", r".*", SPARE_REASON),
]


# ----------------------------------------------------------------------------
# Fault list
# ----------------------------------------------------------------------------

def module_of(name):
    # First level of the instance path, without its bit index or copy number
    name = name.split("/")[-1]
    if name.startswith("spare_"):
        return "spares"
    if "." not in name:
        return None
    return re.sub(r"(\[\d+\]|\d+)$", "", name.split(".")[0])


def nearest_module(evaluator, box_pins, cell, limit=64):
    # Anonymous gates take the module of the first named cell or tile pin
    # that they drive, in order of distance
    queue = collections.deque([(cell, 0)])
    seen = {cell}
    while queue:
        current, depth = queue.popleft()
        for pin in current.type.outputs:
            net = current.pins.get(pin, -1)
            if net < 0:
                continue
            if net in box_pins:
                return box_pins[net]
            for load, _ in evaluator.loads[net]:
                if load in seen:
                    continue
                seen.add(load)
                module = module_of(load.name)
                if module:
                    return module
                if not load.type.sequential and depth < limit:
                    queue.append((load, depth + 1))
    return "(no named load)"


def universe(setup):
    faults = []
    for cell in setup.design.cells:
        for pin in cell.type.inputs + list(cell.type.outputs):
            if cell.pins.get(pin, -1) < 0:
                continue
            for value in (0, 1):
                faults.append((cell, pin, value))
    return faults


def excitation(capture, phases, net, value):
    # "clock" for a net that follows the test clock in every pattern, "yes"
    # when the good value differs from the stuck value in some pattern with
    # the test clock low or high in a capture pulse, "no" when it never does,
    # "unknown" otherwise
    mask = capture.mask
    low_phase, high_phase = phases[0].get(net, (0, 0)), phases[1].get(net, (0, 0))
    if (low_phase[1], high_phase[0]) == (mask, mask) or (low_phase[0], high_phase[1]) == (mask, mask):
        return "clock"
    found = "no"
    for phase, values in enumerate(phases):
        patterns = mask if phase < 2 else capture.double
        high, low = values.get(net, (0, 0))
        against = (low if value else high) & patterns
        if against:
            return "yes"
        if patterns & ~(high | low):
            found = "unknown"
    return found


def prepare(args):
    report = []
    setup, _, capture, uncontrolled = capture_script.prepare(args, report)
    strobes, final, _ = capture_script.expected(setup, capture, uncontrolled, report)
    figures = capture_script.write_files(setup, capture, strobes, final, args.out)
    evaluator = setup.evaluator

    phases = all_nets(capture)
    box_pins = {}
    for path, _, connections in setup.design.boxes:
        for direction, net in connections.values():
            if direction == "input":
                box_pins[net] = re.sub(r"\d+$", "", path) + " pins"

    faults = universe(setup)
    if args.fault_list:
        # The faults of a list, which must all lie in this netlist
        index = {(cell.name, pin, value): (cell, pin, value) for cell, pin, value in faults}
        sample = []
        for row in read_table(args.fault_list):
            key = (row["cell"], row["pin"], int(row["value"]))
            if key not in index:
                raise ScanError(f"fault {row['cell']}/{row['pin']} stuck at {row['value']} of "
                                f"{args.fault_list} is not in this netlist")
            sample.append(index[key])
        if not sample:
            raise ScanError(f"{args.fault_list} lists no fault")
        report.append(f"note faults: {len(sample)} faults from {args.fault_list}")
    elif args.sample == 0:
        # Every fault, in netlist order
        sample = faults
    else:
        if args.sample > len(faults):
            raise ScanError(f"sample of {args.sample} from {len(faults)} faults")
        sample = random.Random(args.fault_seed).sample(faults, args.sample)
    if args.loads_by_name:
        report.append("note faults: chain loads drawn by flop name, not by chain position")
    rows = []
    modules = {}
    for number, (cell, pin, value) in enumerate(sample):
        net = cell.pins[pin]
        if "/" in cell.name:
            raise ScanError(f"cell {cell.name} is not in the netlist under check")
        if cell not in modules:
            modules[cell] = module_of(cell.name) or nearest_module(evaluator, box_pins, cell)
        reason = ""
        for pattern, pins, text in KNOWN_REASONS:
            if re.match(pattern, cell.name) and re.fullmatch(pins, pin):
                reason = text
        rows.append("\t".join([str(number), cell.name, cell.type.name, pin,
                               "output" if pin in cell.type.outputs else "input", str(value),
                               capture_script.verilog_net(setup.design.names[net]), modules[cell],
                               excitation(capture, phases, net, value), reason]))
    capture_script.write_harness(setup, capture, figures, args.out, args.mode_check)
    with open(os.path.join(args.out, "faults.tsv"), "w") as handle:
        handle.write("number\tcell\ttype\tpin\tdirection\tvalue\tnet\tmodule\texcited\treason\n")
        handle.write("\n".join(rows) + "\n")
    how = (f"{len(sample)} listed" if args.fault_list else "all listed" if args.sample == 0
           else f"{args.sample} sampled with seed {args.fault_seed}")
    report.append(f"FIGURE faults {len(faults)} pin faults in {len(setup.design.cells)} cells, {how}")
    print("\n".join(report))


def all_nets(capture):
    # Good values of every net in each capture pulse, with the test clock
    # low and then high: pulse 1 low, pulse 1 high, pulse 2 low, pulse 2 high
    setup = capture.setup
    strobes_saved = capture.strobes
    capture.strobes = [(None, net) for net in range(len(setup.design.names))]
    clock_high = []
    try:
        strobes, _ = capture.run({}, clock_high)
    finally:
        capture.strobes = strobes_saved
    return [strobes[0], clock_high[0], strobes[1], clock_high[1]]


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

class Command:
    # The simulator command, the file list that it reads and the netlist in
    # that list that each fault run replaces
    def __init__(self, words, listing, netlist):
        self.words = words
        self.listing = listing
        self.netlist = netlist


def faulty_netlist(text, top, fault):
    # An input pin fault ties that pin alone. An output pin fault ties the
    # net and leaves the cell output open.
    value = int(fault["value"])
    tie = "TIEHIx1_ASAP7_75t_R" if value else "TIELOx1_ASAP7_75t_R"
    tie_pin = "H" if value else "L"
    if fault["direction"] == "input":
        text, _ = capture_script.replace_pin(text, fault["cell"], fault["pin"], "capture_fault_net")
        statements = [" wire capture_fault_net;", f" {tie} capture_fault_tie (.{tie_pin}(capture_fault_net));"]
    else:
        text, _ = capture_script.replace_pin(text, fault["cell"], fault["pin"], "capture_fault_open")
        statements = [" wire capture_fault_open;", f" {tie} capture_fault_tie (.{tie_pin}({fault['net']}));"]
    return capture_script.add_statements(text, top, statements)


def run_one(command, fault, text, top, seconds, folder):
    number = fault["number"]
    log = os.path.join(folder, f"{number}.log")
    work = os.path.join(folder, f"{number}.v")
    listing = os.path.join(folder, f"{number}.f")
    started = time.monotonic()
    try:
        with open(work, "w") as handle:
            handle.write(faulty_netlist(text, top, fault))
        with open(command.listing) as source, open(listing, "w") as handle:
            for line in source:
                handle.write(work + "\n" if line.strip() == command.netlist else line)
        words = [listing if word == command.listing else word for word in command.words]
        with open(log, "w") as handle:
            result = subprocess.run(words + [f"+fault={number}", "+stop_on_detect"], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=seconds)
        status = result.returncode
    except subprocess.TimeoutExpired:
        return number, "time-out", time.monotonic() - started, ""
    except ScanError as error:
        return number, "crashed", time.monotonic() - started, str(error)
    finally:
        for path in (work, listing):
            if os.path.exists(path):
                os.remove(path)
    with open(log) as handle:
        text = handle.read()
    found = re.search(r"^FAULT DETECTED (.*)$", text, re.M)
    if found:
        return number, "detected", time.monotonic() - started, found.group(1)
    found = re.search(r"^FAULT UNDETECTED (\d+) unknown$", text, re.M)
    if found and status == 0:
        outcome = "unknown" if int(found.group(1)) else "undetected"
        return number, outcome, time.monotonic() - started, ""
    return number, "crashed", time.monotonic() - started, f"exit status {status}"


def wilson(detected, total, z=1.959964):
    if total == 0:
        return 0.0, 0.0
    share = detected / total
    centre = (share + z * z / (2 * total)) / (1 + z * z / total)
    spread = z * math.sqrt(share * (1 - share) / total + z * z / (4 * total * total)) / (1 + z * z / total)
    return centre - spread, centre + spread


def run(args, words):
    folder = os.path.join(args.out, "runs")
    os.makedirs(folder, exist_ok=True)
    command = Command(words, args.list, args.netlist)
    with open(args.list) as handle:
        if args.netlist not in [line.strip() for line in handle]:
            fail(f"faults {args.level}: {args.netlist} is not in {args.list}")
    with open(args.netlist) as handle:
        netlist_text = handle.read()
    faults = read_table(os.path.join(args.out, "faults.tsv"))

    # The harness with its forces must pass without a fault
    started = time.monotonic()
    good = os.path.join(args.out, "good.log")
    with open(good, "w") as handle:
        result = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT, timeout=args.seconds * 4)
    with open(good) as handle:
        good_text = handle.read()
    if result.returncode != 0 or not re.search(r"^CHECK PASS capture", good_text, re.M):
        fail(f"faults {args.level}: the run without a fault does not pass, log {good}")

    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_one, command, fault, netlist_text, args.top, args.seconds, folder) for fault in faults]
        for job in concurrent.futures.as_completed(jobs):
            number, outcome, seconds, detail = job.result()
            outcomes[int(number)] = (outcome, seconds, detail)
    elapsed = time.monotonic() - started

    with open(os.path.join(args.out, "results.tsv"), "w") as handle:
        handle.write("number\toutcome\tseconds\tdetail\n")
        for fault in faults:
            outcome, seconds, detail = outcomes[int(fault["number"])]
            handle.write(f"{fault['number']}\t{outcome}\t{seconds:.1f}\t{detail}\n")
    with open(os.path.join(args.out, "elapsed.txt"), "w") as handle:
        handle.write(f"{elapsed:.0f} s wall time, {args.jobs} runs at a time, one simulator thread each\n")
    report(args)


def read_table(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]


EXCITED = {
    "clock": "clock net, stopping it leaves its flops unknown",
    "no": "not excited in capture",
    "yes": "excited, effect not observed",
    "unknown": "unknown at the fault site",
}


def report(args):
    faults = read_table(os.path.join(args.out, "faults.tsv"))
    results = {row["number"]: row for row in read_table(os.path.join(args.out, "results.tsv"))}
    with open(os.path.join(args.out, "elapsed.txt")) as handle:
        elapsed = handle.read().strip()
    missing = [fault["number"] for fault in faults if fault["number"] not in results]
    if missing:
        fail(f"faults {args.level}: {len(missing)} faults have no result, first {missing[0]}")
    total = len(faults)
    counts = collections.Counter(row["outcome"] for row in results.values())
    detected = counts["detected"]
    low, high = wilson(detected, total)
    lines = [
        f"FIGURE faults {args.level}: {detected} of {total} sampled stuck-at faults detected, "
        f"{100 * detected / total:.1f}% (95% interval {100 * low:.1f}% to {100 * high:.1f}%), "
        f"an estimate from random patterns",
        f"FIGURE faults {args.level}: undetected {counts['undetected']}, unknown at an observed bit "
        f"{counts['unknown']}, time-out {counts['time-out']}, crashed {counts['crashed']}",
        f"FIGURE faults {args.level}: {elapsed}",
    ]
    spares = [fault for fault in faults if fault["reason"] == SPARE_REASON]
    if spares:
        design = total - len(spares)
        design_detected = detected - sum(results[fault["number"]]["outcome"] == "detected" for fault in spares)
        low, high = wilson(design_detected, design)
        lines.append(f"FIGURE faults {args.level}: {len(spares)} of the sampled faults lie on spare cells "
                     f"({SPARE_REASON}); without them {design_detected} of {design} detected, "
                     f"{100 * design_detected / design:.1f}% (95% interval {100 * low:.1f}% to {100 * high:.1f}%)")
    table = collections.defaultdict(collections.Counter)
    for fault in faults:
        outcome = results[fault["number"]]["outcome"]
        if outcome != "detected":
            table[(fault["module"], fault["reason"] or EXCITED[fault["excited"]])][outcome] += 1
    lines.append(f"undetected {args.level}: module, reason, faults (undetected, unknown, time-out, crashed)")
    for (module, reason), counter in sorted(table.items(), key=lambda item: (-sum(item[1].values()), item[0])):
        lines.append(f"undetected {args.level}: {module}, {reason}, {sum(counter.values())} "
                     f"({counter['undetected']}, {counter['unknown']}, {counter['time-out']}, {counter['crashed']})")
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if counts["crashed"] + counts["time-out"]:
        print(f"note faults {args.level}: {counts['crashed'] + counts['time-out']} runs crashed or timed out "
              f"and count as undetected")


# ----------------------------------------------------------------------------
# Two layouts of one netlist
# ----------------------------------------------------------------------------

def fault_key(row):
    # A fault site: cell name, pin and stuck value, and the cell's kind
    # without its drive strength
    return row["cell"], row["pin"], row["value"], re.sub(r"x[0-9p]+f?(_.*)?$", "", row["type"])


def synthesized(name):
    # A cell that synthesis named: a numbered gate (_123_) or a register or
    # cell under a module path. The layout flow numbers its port, hold,
    # repair and tree buffers in the order that it makes them, so one such
    # name can stand for other nets in two layouts of one netlist.
    return re.fullmatch(r"_[0-9]+_", name) is not None or "." in name or "$" in name


def common(args):
    # A sample of the faults that both lists hold: spares and clock pins are
    # left out, since those are counted apart in every sample, and so are
    # the cells that the layout flow made, whose names do not follow a net
    def sites(path):
        rows = read_table(path)
        if not rows:
            fail(f"faults: {path} lists no fault")
        return {fault_key(row): row for row in rows
                if row["reason"] != SPARE_REASON and row["excited"] != "clock" and row["pin"] not in ("CLK", "GCLK")
                and synthesized(row["cell"])}
    first, second = sites(args.a), sites(args.b)
    shared = sorted(key for key in first if key in second)
    if args.sample > len(shared):
        fail(f"faults: sample of {args.sample} from {len(shared)} shared faults")
    picked = random.Random(args.seed).sample(shared, args.sample)
    with open(args.out, "w") as handle:
        handle.write("cell\tpin\tvalue\n")
        for cell, pin, value, _ in picked:
            handle.write(f"{cell}\t{pin}\t{value}\n")
    print(f"FIGURE faults common: {len(first)} and {len(shared)} of {len(second)} sites, "
          f"{args.sample} sampled with seed {args.seed}")


def compare(args):
    # The same faults in two runs, fault by fault
    def outcomes(folder):
        faults = read_table(os.path.join(folder, "faults.tsv"))
        results = {row["number"]: row["outcome"] for row in read_table(os.path.join(folder, "results.tsv"))}
        if not faults or len(results) != len(faults):
            fail(f"faults compare: {folder} has {len(faults)} faults and {len(results)} results")
        return [((fault["cell"], fault["pin"], fault["value"]), results[fault["number"]]) for fault in faults]
    first, second = outcomes(args.a), outcomes(args.b)
    if [key for key, _ in first] != [key for key, _ in second]:
        fail(f"faults compare {args.name}: {args.a} and {args.b} do not list the same faults in the same order")
    total = len(first)
    detected_a = sum(outcome == "detected" for _, outcome in first)
    detected_b = sum(outcome == "detected" for _, outcome in second)
    only_a = sum(a == "detected" and b != "detected" for (_, a), (_, b) in zip(first, second))
    only_b = sum(b == "detected" and a != "detected" for (_, a), (_, b) in zip(first, second))
    print(f"FIGURE faults compare {args.name}: {total} faults, detected {detected_a} "
          f"({100 * detected_a / total:.1f}%) and {detected_b} ({100 * detected_b / total:.1f}%), "
          f"first only {only_a}, second only {only_b}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    argv = sys.argv[1:]
    command = []
    if "--" in argv:
        split = argv.index("--")
        argv, command = argv[:split], argv[split + 1:]
    if argv and argv[0] == "report":
        parser = argparse.ArgumentParser(description="Tally the sampled faults")
        parser.add_argument("--out", required=True)
        parser.add_argument("--level", required=True)
        report(parser.parse_args(argv[1:]))
        return
    if argv and argv[0] == "run":
        parser = argparse.ArgumentParser(description="Run the sampled faults")
        parser.add_argument("--out", required=True)
        parser.add_argument("--level", required=True)
        parser.add_argument("--jobs", type=int, required=True)
        parser.add_argument("--seconds", type=int, required=True)
        parser.add_argument("--list", required=True)
        parser.add_argument("--netlist", required=True)
        parser.add_argument("--top", required=True)
        args = parser.parse_args(argv[1:])
        if not command:
            fail("faults: no simulator command after --")
        run(args, command)
        return
    if argv and argv[0] == "common":
        parser = argparse.ArgumentParser(description="Faults that two fault lists share")
        parser.add_argument("--a", required=True)
        parser.add_argument("--b", required=True)
        parser.add_argument("--sample", type=int, required=True)
        parser.add_argument("--seed", type=int, required=True)
        parser.add_argument("--out", required=True)
        common(parser.parse_args(argv[1:]))
        return
    if argv and argv[0] == "compare":
        parser = argparse.ArgumentParser(description="Outcomes of the same faults in two netlists")
        parser.add_argument("--a", required=True)
        parser.add_argument("--b", required=True)
        parser.add_argument("--name", required=True)
        compare(parser.parse_args(argv[1:]))
        return
    if not argv or argv[0] != "prepare":
        fail("faults: give prepare, run, report, common or compare")
    sys.argv = [sys.argv[0]] + argv[1:]
    extra = argparse.ArgumentParser(add_help=False)
    extra.add_argument("--sample", type=int, required=True)
    extra.add_argument("--fault-seed", type=int, required=True)
    extra.add_argument("--fault-list")
    known, rest = extra.parse_known_args(argv[1:])
    args = capture_script.arguments(rest)
    args.sample = known.sample
    args.fault_seed = known.fault_seed
    args.fault_list = known.fault_list
    try:
        prepare(args)
    except ScanError as error:
        fail(f"faults: {error}")


if __name__ == "__main__":
    main()
