#!/usr/bin/env python3
# ============================================================================
# scan_capture.py    Scan capture patterns and expected responses
# ============================================================================

import argparse
import fnmatch
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_netlist as netlist  # noqa: E402
from scan_netlist import ScanError, fail  # noqa: E402

TRACE_LIMIT = 400


# ----------------------------------------------------------------------------
# Set-up
# ----------------------------------------------------------------------------

class Setup:
    def __init__(self, args):
        self.args = args
        self.cells = netlist.read_liberty(args.liberty)
        modules = {}
        for path in args.netlist:
            for name, module in netlist.read_verilog(path).items():
                if name in modules:
                    raise ScanError(f"module {name} is defined twice")
                modules[name] = module
        self.modules = modules
        self.design = netlist.flatten(modules, args.top, self.cells, args.box)
        netlist.prepare_cells(self.cells, self.design.types)
        self.evaluator = netlist.Evaluator(self.design)
        self.input_nets = dict(self.design.inputs)
        self.output_nets = dict(self.design.outputs)
        self.holds = {}
        for entry in args.hold:
            port, value = entry.split("=")
            self.holds[self.port_net(port, inputs=True)] = int(value)
        self.clock = self.port_net(args.clock, inputs=True)
        self.scan_enable = self.port_net(args.scan_enable, inputs=True)
        self.scan_in = [net for name, net in self.design.inputs if re.fullmatch(rf"{args.scan_in}\[\d+\]", name)]
        self.scan_out = {name: net for name, net in self.design.outputs if re.fullmatch(rf"{args.scan_out}\[\d+\]", name)}
        if not self.scan_in or len(self.scan_in) != len(self.scan_out):
            raise ScanError(f"ports {args.scan_in} and {args.scan_out} do not match")

    def port_net(self, name, inputs):
        table = self.input_nets if inputs else self.output_nets
        if name not in table:
            raise ScanError(f"port {name} is not an {'input' if inputs else 'output'} of {self.args.top}")
        return table[name]


def bit_index(name):
    return int(re.search(r"\[(\d+)\]$", name).group(1))


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

class Stage:
    __slots__ = ("flop", "to_input", "to_state", "out_inverse", "si_inverse")

    def __init__(self, flop, to_input, si_inverse, out_inverse):
        self.flop = flop
        self.to_input = to_input
        self.si_inverse = si_inverse
        self.out_inverse = out_inverse
        self.to_state = to_input ^ si_inverse


class Chain:
    def __init__(self, index, port_in, port_out):
        self.index = index
        self.port_in = port_in
        self.port_out = port_out
        self.stages = []
        self.to_output = 0

    def __len__(self):
        return len(self.stages)


def shift_constants(setup):
    # One-bit values with the chains shifting and the test clock low. Every
    # input that the tester does not hold stays unknown.
    evaluator = setup.evaluator
    high, low, mask = evaluator.new_values(1)
    for net, value in setup.holds.items():
        (high if value else low)[net] = 1
    high[setup.scan_enable] = 1
    low[setup.clock] = 1
    evaluator.settle(high, low, mask)
    return high, low


def transfer(cell, pin, output, high, low):
    # 0 if the output follows the pin with the other pins at their values, 1
    # if it is the pin's complement, None otherwise
    values = {}
    for other in cell.type.inputs:
        if other != pin:
            net = cell.pins[other]
            values[other] = 1 if high[net] else 0 if low[net] else None
    results = []
    for value in (0, 1):
        values[pin] = value
        results.append(cell.type.function_of(cell.type.outputs[output], values))
    if results == [0, 1]:
        return 0
    if results == [1, 0]:
        return 1
    return None


def next_endpoints(setup, net, high, low, box_pins):
    # Serial endpoints reached from a net through cells that pass it on
    evaluator = setup.evaluator
    outputs = {n: name for name, n in setup.scan_out.items()}
    found = []
    stack = [(net, 0, 0)]
    seen = set()
    while stack:
        current, inverse, depth = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if depth > TRACE_LIMIT:
            raise ScanError(f"serial path from {setup.design.names[net]} is longer than {TRACE_LIMIT} cells")
        if current in outputs:
            found.append(("port", outputs[current], inverse))
        for pin_name in box_pins.get(current, []):
            found.append(("box", pin_name, inverse))
        for cell, pin in evaluator.loads[current]:
            if cell.type.sequential:
                if cell.type.scan and pin == "SI":
                    found.append(("flop", cell, inverse))
                continue
            for output in cell.type.outputs:
                out_net = cell.pins.get(output, -1)
                if out_net < 0:
                    continue
                relation = transfer(cell, pin, output, high, low)
                if relation is not None:
                    stack.append((out_net, inverse ^ relation, depth + 1))
    return found


def trace_chains(setup):
    design = setup.design
    high, low = shift_constants(setup)
    box_pins = {}
    for path, _, connections in design.boxes:
        for bit, (direction, net) in connections.items():
            if direction == "input" and bit.startswith(setup.args.scan_in + "["):
                box_pins.setdefault(net, []).append(f"{path}/{bit}")
    chains = []
    inactive = []
    on_chain = {}
    for port_net in setup.scan_in:
        port_name = design.names[port_net]
        index = bit_index(port_name)
        chain = Chain(index, port_name, f"{setup.args.scan_out}[{index}]")
        net, inverse = port_net, 0
        while True:
            ends = next_endpoints(setup, net, high, low, box_pins)
            if len(ends) != 1:
                where = "scan input" if net == port_net else chain.stages[-1].flop.name
                named = ", ".join(str(end[1] if isinstance(end[1], str) else end[1].name) for end in ends) or "none"
                raise ScanError(f"chain {index}: {len(ends)} serial endpoints after {where} ({named})")
            kind, target, relation = ends[0]
            inverse ^= relation
            if kind == "box":
                if chain.stages:
                    raise ScanError(f"chain {index} enters {target} after {len(chain.stages)} flops")
                inactive.append(index)
                break
            if kind == "port":
                if target != chain.port_out:
                    raise ScanError(f"chain {index} ends at {target}")
                chain.to_output = inverse
                break
            flop = target
            if flop in on_chain:
                raise ScanError(f"flop {flop.name} is on chains {on_chain[flop]} and {index}")
            on_chain[flop] = index
            cell_type = flop.type
            values = {"SE": 1, "SI": 0}
            for pin in cell_type.inputs:
                if pin not in values:
                    values[pin] = None
            loaded_zero = cell_type.function_of(cell_type.next_state, values)
            values["SI"] = 1
            loaded_one = cell_type.function_of(cell_type.next_state, values)
            if (loaded_zero, loaded_one) not in ((0, 1), (1, 0)):
                raise ScanError(f"flop {flop.name} does not load SI with SE at 1")
            si_inverse = loaded_zero
            outputs = [pin for pin in cell_type.outputs if flop.pins.get(pin, -1) >= 0]
            if len(outputs) != 1:
                raise ScanError(f"flop {flop.name} has {len(outputs)} connected outputs")
            output = outputs[0]
            state_values = {cell_type.state: 0}
            out_inverse = cell_type.function_of(cell_type.outputs[output], state_values)
            if out_inverse is None:
                state_values = {cell_type.state_inverse: 1}
                out_inverse = cell_type.function_of(cell_type.outputs[output], state_values)
            if out_inverse is None:
                raise ScanError(f"flop {flop.name}: output {output} is not a function of its state alone")
            stage = Stage(flop, inverse, si_inverse, out_inverse)
            chain.stages.append(stage)
            inverse = stage.to_state ^ out_inverse
            net = flop.pins[output]
        if index not in inactive:
            chains.append(chain)
    chains.sort(key=lambda chain: chain.index)
    if not chains:
        raise ScanError("no scan chain was traced")

    # Every chain flop must load SI on a rising test clock while shifting
    check_clocks(setup, [stage.flop for chain in chains for stage in chain.stages], high, low, "shift")
    for chain in chains:
        for stage in chain.stages:
            se = stage.flop.pins["SE"]
            if not high[se]:
                raise ScanError(f"flop {stage.flop.name}: SE is not 1 while shifting")
    return chains, sorted(inactive), on_chain


def check_clocks(setup, flops, high, low, mode):
    rising = clock_values(setup, flops, high, low)
    for flop, (before, after) in rising.items():
        if (before, after) != (0, 1):
            raise ScanError(f"flop {flop.name} sees no rising test clock edge in {mode} "
                            f"(clock {before} then {after})")


def clock_values(setup, flops, high, low):
    evaluator = setup.evaluator
    before = {flop: scalar_clock(evaluator, flop, high, low) for flop in flops}
    high = list(high)
    low = list(low)
    high[setup.clock], low[setup.clock] = 1, 0
    evaluator.settle(high, low, 1)
    return {flop: (before[flop], scalar_clock(evaluator, flop, high, low)) for flop in flops}


def clock_gates(setup, flops):
    # Clock gates on the clock path of each flop, back from its clock pin
    # through the cells that the test clock reaches
    evaluator = setup.evaluator
    cone = {setup.clock}
    stack = [setup.clock]
    while stack:
        net = stack.pop()
        for cell, _ in evaluator.loads[net]:
            if cell.type.sequential:
                continue
            for pin in cell.type.outputs:
                out_net = cell.pins.get(pin, -1)
                if out_net >= 0 and out_net not in cone:
                    cone.add(out_net)
                    stack.append(out_net)
    found = {}

    def gates_of(net, depth):
        if net in found:
            return found[net]
        if depth > TRACE_LIMIT:
            raise ScanError(f"clock path to {setup.design.names[net]} is longer than {TRACE_LIMIT} cells")
        driver = evaluator.drivers[net]
        gates = frozenset()
        if isinstance(driver, netlist.Cell) and not driver.type.sequential:
            if driver.type.gate:
                clock = driver.pins[driver.type.gate_pins["clock"]]
                gates = gates_of(clock, depth + 1) | {driver}
            else:
                for pin in driver.type.inputs:
                    if driver.pins[pin] in cone:
                        gates |= gates_of(driver.pins[pin], depth + 1)
        found[net] = gates
        return gates

    paths = {}
    for flop in flops:
        gates = frozenset()
        for pin in flop.type.clocked_on.variables():
            if pin in flop.pins:
                gates |= gates_of(flop.pins[pin], 0)
        paths[flop] = gates
    return paths


def scalar_clock(evaluator, flop, high, low):
    function = flop_functions(flop)["clock"]
    value_high, value_low = function(high, low, 1, *flop_arguments(evaluator, flop))
    return 1 if value_high else 0 if value_low else None


_functions = {}


def flop_functions(flop):
    cell_type = flop.type
    if cell_type not in _functions:
        entry = {
            "next": cell_type.compile_expression(cell_type.next_state),
            "clock": cell_type.compile_expression(cell_type.clocked_on),
            "clear": cell_type.compile_expression(cell_type.clear) if cell_type.clear else None,
            "preset": cell_type.compile_expression(cell_type.preset) if cell_type.preset else None,
        }
        _functions[cell_type] = entry
    return _functions[cell_type]


_arguments = {}


def flop_arguments(evaluator, flop):
    arguments = _arguments.get(flop)
    if arguments is None:
        state, inverse = evaluator.state[flop]
        arguments = tuple(flop.pins[pin] for pin in flop.type.inputs) + (state, inverse)
        _arguments[flop] = arguments
    return arguments


def read_reports(paths, tile_paths, chains):
    # "chain N PORT LENGTH flops" lines. A tile report applies to chain
    # 4r + c of every tile row r in the design.
    expected = {}
    for path, tile in [(path, False) for path in paths] + [(path, True) for path in tile_paths]:
        entries = {}
        with open(path) as handle:
            for line in handle:
                if not line.strip():
                    continue
                found = re.fullmatch(r"chain\s+(\d+)\s+\S+\s+(\d+)\s+flops\s*", line)
                if not found:
                    raise ScanError(f"{path}: unparsed line '{line.rstrip()}'")
                entries[int(found.group(1))] = int(found.group(2))
        if tile:
            width = len(entries)
            for chain in chains:
                if chain.index < 32:
                    expected[chain.index] = entries.get(chain.index % width)
        else:
            expected.update(entries)
    traced = {chain.index: len(chain) for chain in chains}
    for index in sorted(set(expected) | set(traced)):
        if expected.get(index) != traced.get(index):
            raise ScanError(f"chain {index}: {traced.get(index)} flops traced, "
                            f"{expected.get(index)} in the chain reports")


# ----------------------------------------------------------------------------
# Capture evaluation
# ----------------------------------------------------------------------------

def merge(a, b):
    # Known where both agree
    return a[0] & b[0], a[1] & b[1]


def select(condition, a, b, mask):
    other = mask & ~condition
    return (a[0] & condition) | (b[0] & other), (a[1] & condition) | (b[1] & other)


class Capture:
    def __init__(self, setup, chains, patterns, seed):
        self.setup = setup
        self.chains = chains
        self.patterns = patterns
        self.mask = (1 << patterns) - 1
        design = setup.design
        evaluator = setup.evaluator
        generator = random.Random(seed)
        mask = self.mask
        self.chain_flops = [stage.flop for chain in chains for stage in chain.stages]
        chain_set = set(self.chain_flops)
        self.chain_set = chain_set
        self.off_chain = [flop for flop in evaluator.flops if flop not in chain_set]
        self.gate_paths = clock_gates(setup, self.chain_flops)
        self.gates = sorted({gate for gates in self.gate_paths.values() for gate in gates}, key=lambda gate: gate.name)
        self.gating = None

        # Inputs that the patterns drive
        held = set(setup.holds) | {setup.clock, setup.scan_enable}
        active_in = {design.ids[chain.port_in] for chain in chains}
        active_out = {design.ids[chain.port_out] for chain in chains}
        self.stimulus = [(name, net) for name, net in design.inputs if net not in held and net not in active_in]
        self.strobes = [(name, net) for name, net in design.outputs if net not in active_out]
        for path, _, connections in design.boxes:
            for bit, (direction, net) in connections.items():
                entry = (f"{path}/{bit}", net)
                (self.stimulus if direction == "output" else self.strobes).append(entry)

        # Patterns 0 and 1 load every chain flop with 0 and with 1. The
        # other bits follow the chain order, or, with --loads-by-name, each
        # flop's name, so that two layouts of one netlist load the same state
        by_name = getattr(setup.args, "loads_by_name", False)
        self.loads = {}
        for flop in self.chain_flops:
            bits = generator.getrandbits(patterns)
            if by_name:
                bits = random.Random(f"{seed}:{flop.name}").getrandbits(patterns)
            self.loads[flop] = (bits & ~3 | 2) & mask
        weights = dict(setup.args.weights)
        self.stimulus_values = {}
        for name, net in self.stimulus:
            weight = weights.get(name, 0.5)
            value = 0
            for pattern in range(patterns):
                if generator.random() < weight:
                    value |= 1 << pattern
            self.stimulus_values[net] = value
        self.double = 0
        for pattern in range(2, patterns):
            if (pattern - 2) % setup.args.double_every == setup.args.double_every - 1:
                self.double |= 1 << pattern

    def state_of(self, stage):
        # The state variable of a flop that was loaded with its data value
        value = self.loads[stage.flop]
        if stage.si_inverse:
            return (self.mask & ~value, value)
        return (value, self.mask & ~value)

    def run(self, off_chain_values, clock_high=None):
        # off_chain_values: {flop: (high, low)}, unknown where left out.
        # clock_high, if given, takes the strobed values with the test clock
        # high in each pulse.
        setup = self.setup
        evaluator = setup.evaluator
        mask = self.mask
        high, low, _ = evaluator.new_values(self.patterns)
        for net, value in setup.holds.items():
            (high if value else low)[net] = mask
        low[setup.scan_enable] = mask
        for net, value in self.stimulus_values.items():
            high[net], low[net] = value, mask & ~value
        state = {}
        for chain in self.chains:
            for stage in chain.stages:
                state[stage.flop] = self.state_of(stage)
        for flop in self.off_chain:
            state[flop] = off_chain_values.get(flop, (0, 0))

        strobes = []
        states = []
        held = 0
        closed_gates = {gate: [0, 0] for gate in self.gates}
        test_open = set()
        for pulse in range(2):
            counted = mask if pulse == 0 else self.double
            high[setup.clock], low[setup.clock] = 0, mask
            self.set_state(high, low, state)
            evaluator.settle(high, low, mask)
            strobes.append({net: (high[net], low[net]) for _, net in self.strobes})
            before = {}
            for flop in evaluator.flops:
                functions = flop_functions(flop)
                arguments = flop_arguments(evaluator, flop)
                before[flop] = (functions["next"](high, low, mask, *arguments),
                                functions["clock"](high, low, mask, *arguments),
                                self.asynchronous(functions, high, low, arguments))
            high[setup.clock], low[setup.clock] = mask, 0
            evaluator.settle(high, low, mask)
            if clock_high is not None:
                clock_high.append({net: (high[net], low[net]) for _, net in self.strobes})

            # Clock gates closed at the rising edge
            closed = {}
            for gate in self.gates:
                closed[gate] = gate.type.gate_closed(high, low, mask, gate.pins, evaluator.latch[gate])
                closed_gates[gate][0] |= closed[gate] & counted
                closed_gates[gate][1] |= ~closed[gate] & counted
                test = gate.type.gate_pins.get("test")
                if test and high[gate.pins[test]] == mask:
                    test_open.add(gate)
            new_state = {}
            for flop in evaluator.flops:
                functions = flop_functions(flop)
                arguments = flop_arguments(evaluator, flop)
                following, clock_before, force_before = before[flop]
                clock_after = functions["clock"](high, low, mask, *arguments)
                force_after = self.asynchronous(functions, high, low, arguments)
                edge = clock_before[1] & clock_after[0]
                still = (clock_before[0] & clock_after[0]) | (clock_before[1] & clock_after[1])
                falling = clock_before[0] & clock_after[1]
                if falling:
                    raise ScanError(f"flop {flop.name} is clocked on the falling test clock edge")
                # Every chain flop must take exactly one rising edge in every
                # pulse, unless its functional enable closes a clock gate on
                # its clock path. The clock paths are read from the same
                # netlist, so without this a root mux or clock gate that lost
                # its test select would go unnoticed by the comparison.
                if flop in self.chain_set:
                    blocked = 0
                    for gate in self.gate_paths[flop]:
                        blocked |= closed[gate]
                    if edge | blocked != mask:
                        missed = first_pattern(mask & ~(edge | blocked))
                        raise ScanError(f"flop {flop.name} sees no rising test clock edge in capture "
                                        f"in pattern {missed}")
                    if edge & blocked:
                        raise ScanError(f"flop {flop.name} takes a capture edge behind a closed clock gate "
                                        f"in pattern {first_pattern(edge & blocked)}")
                    if blocked & ~still:
                        raise ScanError(f"flop {flop.name} has an unknown clock behind a closed clock gate "
                                        f"in pattern {first_pattern(blocked & ~still)}")
                    held += bin(blocked & counted).count("1")
                old = state[flop]
                value = select(edge, following, old, mask)
                unknown = mask & ~(edge | still)
                value = select(unknown, merge(following, old), value, mask)
                for force in (force_before, force_after):
                    if force is not None:
                        value = select(force[0], force[1], value, mask)
                        value = select(force[2], merge(force[1], value), value, mask)
                new_state[flop] = value
            state = new_state
            states.append(state)
        final = {flop: select(self.double, states[1][flop], states[0][flop], mask) for flop in states[0]}
        gated = sum(1 for flop in self.chain_flops if self.gate_paths[flop])
        self.gating = {
            "held": held,
            "gated_pulses": gated * (self.patterns + bin(self.double).count("1")),
            "gated": gated,
            "gates": len(self.gates),
            "never_open": sum(1 for value in closed_gates.values() if not value[1]),
            "never_closed": sum(1 for value in closed_gates.values() if not value[0]),
            "test_open": len(test_open),
        }
        return strobes, final

    def asynchronous(self, functions, high, low, arguments):
        # (active, value, maybe active) of a clear or preset, or None
        mask = self.mask
        result = None
        for key, value in (("clear", (0, mask)), ("preset", (mask, 0))):
            function = functions[key]
            if function is None:
                continue
            active_high, active_low = function(high, low, mask, *arguments)
            maybe = mask & ~(active_high | active_low)
            if not (active_high or maybe):
                continue
            if result is not None:
                raise ScanError("a flop with clear and preset both active is not supported")
            result = (active_high, value, maybe)
        return result

    def set_state(self, high, low, state):
        evaluator = self.setup.evaluator
        for flop, (value_high, value_low) in state.items():
            net = evaluator.state[flop][0]
            high[net], low[net] = value_high, value_low


# ----------------------------------------------------------------------------
# Expected files
# ----------------------------------------------------------------------------

def hex_line(bits, width):
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << index
    return f"{value:0{max(1, (width + 3) // 4)}x}"


def unknown_bits(strobes, final, capture):
    mask = capture.mask
    found = []
    for pulse, strobe in enumerate(strobes):
        patterns = mask if pulse == 0 else capture.double
        for name, net in capture.strobes:
            value = strobe[net]
            unknown = patterns & ~(value[0] | value[1])
            if unknown:
                found.append((f"output {name}", pulse, unknown))
    for flop in capture.chain_flops:
        value = final[flop]
        unknown = mask & ~(value[0] | value[1])
        if unknown:
            found.append((f"flop {flop.name}", None, unknown))
    return found


def first_pattern(bits):
    return (bits & -bits).bit_length() - 1


def expected(setup, capture, uncontrolled, report):
    # The capture with every off-chain storage cell unknown gives the
    # expected files. A second run holds the listed cells at random values,
    # so any unknown left there comes from storage that the specification
    # does not list.
    generator = random.Random(setup.args.seed + 1)
    mask = capture.mask
    strobes, final = capture.run({})
    gating = capture.gating
    unknown = unknown_bits(strobes, final, capture)
    masked = {}
    if unknown:
        listed = {}
        for flop in uncontrolled:
            value = generator.getrandbits(capture.patterns)
            listed[flop] = (value, mask & ~value)
        strobes_listed, final_listed = capture.run(listed)
        left = unknown_bits(strobes_listed, final_listed, capture)
        if left:
            for what, pulse, bits in left[:20]:
                print(f"CHECK FAIL capture: {what} is unknown in pattern {first_pattern(bits)}"
                      f"{'' if pulse is None else f' before pulse {pulse + 1}'} from storage off the chains "
                      f"that is not listed as uncontrolled")
            raise ScanError(f"{len(left)} compared bits are unknown from unlisted storage")
        for flop in uncontrolled:
            alone = dict(listed)
            del alone[flop]
            strobes_alone, final_alone = capture.run(alone)
            count = sum(bin(bits).count("1") for _, _, bits in unknown_bits(strobes_alone, final_alone, capture))
            masked[flop.name] = count
    for name, count in sorted(masked.items()):
        report.append(f"FIGURE capture uncontrolled {name}: {count} compared bits unknown when it alone is unknown")
    if not gating["gates"]:
        report.append("note capture: no clock gate on the clock path of a chain flop")
        return strobes, final, sum(bin(bits).count("1") for _, _, bits in unknown)
    share = 100 * gating["held"] / gating["gated_pulses"]
    report.append(f"FIGURE capture clock gates {gating['gates']} on the clock paths of {gating['gated']} chain flops, "
                  f"{gating['test_open']} held open by their test pin, {gating['never_open']} closed in every pulse, "
                  f"{gating['never_closed']} open in every pulse")
    report.append(f"FIGURE capture held {gating['held']} of {gating['gated_pulses']} gated flop-pulses "
                  f"by a closed clock gate ({share:.1f}%)")

    # A stuck enable would hold every gated flop and leave nothing to compare
    if gating["never_open"] == gating["gates"]:
        raise ScanError(f"all {gating['gates']} clock gates are closed in every capture pulse")
    return strobes, final, sum(bin(bits).count("1") for _, _, bits in unknown)


def write_files(setup, capture, strobes, final, out):
    chains = capture.chains
    patterns = capture.patterns
    shift = max(len(chain) for chain in chains)
    width = len(chains)
    os.makedirs(out, exist_ok=True)

    # Scan input bits of each shift cycle, and the expected scan output bits
    # of the unload that shifts out the previous pattern
    loads, unloads, unload_masks = [], [], []
    compared = 0
    changed = 0
    for pattern in range(patterns + 1):
        for cycle in range(shift):
            drive, seen, care = [], [], []
            for chain in chains:
                length = len(chain)
                position = shift - 1 - cycle
                bit = 0
                if pattern < patterns and position < length:
                    stage = chain.stages[position]
                    bit = ((capture.loads[stage.flop] >> pattern) & 1) ^ stage.to_input
                drive.append(bit)
                position = length - 1 - cycle
                value, known = 0, 0
                if pattern > 0 and position >= 0:
                    stage = chain.stages[position]
                    high, low = final[stage.flop]
                    previous = pattern - 1
                    if ((high | low) >> previous) & 1:
                        known = 1
                        state = (high >> previous) & 1
                        value = state ^ stage.to_state ^ chain.to_output
                seen.append(value)
                care.append(known)
                compared += known
            loads.append(hex_line(drive, width))
            unloads.append(hex_line(seen, width))
            unload_masks.append(hex_line(care, width))

    # A flop counts as changed when its data value after the capture differs
    # from its load in some pattern
    for chain in chains:
        for stage in chain.stages:
            high, low = final[stage.flop]
            loaded = capture.loads[stage.flop]
            data_high, data_low = (low, high) if stage.si_inverse else (high, low)
            if (data_high & ~loaded) | (data_low & loaded):
                changed += 1

    outputs = len(capture.strobes)
    strobe_lines, strobe_masks = [], []
    strobed = 0
    for pattern in range(patterns):
        for pulse in range(2):
            values, care = [], []
            for _, net in capture.strobes:
                high, low = strobes[pulse][net]
                active = pulse == 0 or (capture.double >> pattern) & 1
                known = int(bool(active and ((high | low) >> pattern) & 1))
                values.append((high >> pattern) & 1 if known else 0)
                care.append(known)
                strobed += known
            strobe_lines.append(hex_line(values, outputs))
            strobe_masks.append(hex_line(care, outputs))
    stimulus_lines = []
    for pattern in range(patterns):
        stimulus_lines.append(hex_line([(capture.stimulus_values[net] >> pattern) & 1
                                        for _, net in capture.stimulus], len(capture.stimulus)))
    pulse_lines = [str(1 + ((capture.double >> pattern) & 1)) for pattern in range(patterns)]

    files = {
        "load.hex": loads, "unload.hex": unloads, "unload_mask.hex": unload_masks,
        "strobe.hex": strobe_lines, "strobe_mask.hex": strobe_masks,
        "stimulus.hex": stimulus_lines, "pulses.hex": pulse_lines,
    }
    for name, lines in files.items():
        with open(os.path.join(out, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    with open(os.path.join(out, "flops.txt"), "w") as handle:
        for number, chain in enumerate(chains):
            for position, stage in enumerate(chain.stages):
                handle.write(f"{number} {position} {stage.flop.name}\n")
    with open(os.path.join(out, "outputs.txt"), "w") as handle:
        for number, (name, _) in enumerate(capture.strobes):
            handle.write(f"{number} {name}\n")
    return {"shift": shift, "compared": compared, "strobed": strobed, "changed": changed}


# ----------------------------------------------------------------------------
# Harness
# ----------------------------------------------------------------------------

def sv_name(name):
    # Instance path in the netlist to a SystemVerilog hierarchical name
    parts = []
    for part in name.split("/"):
        if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", part):
            parts.append(part)
        else:
            parts.append("\\" + part.lstrip("\\") + " ")
    return ".".join(parts)


def write_harness(setup, capture, figures, out, mode_check):
    design = setup.design
    top = setup.modules[setup.args.top]
    chains = capture.chains
    role = {}
    entries = {design.ids[name] for name in setup.args.enter}
    for net, value in setup.holds.items():
        if net in entries:
            role[net] = "entered" if value else "!entered"
        else:
            role[net] = f"1'b{value}"
    role[setup.clock] = "test_clk"
    role[setup.scan_enable] = "scan_en"
    for number, chain in enumerate(chains):
        role[design.ids[chain.port_in]] = f"chain_in[{number}]"
        role[design.ids[chain.port_out]] = f"chain_out[{number}]"
    for number, (_, net) in enumerate(capture.stimulus):
        role.setdefault(net, f"stimulus[{number}]")
    for number, (_, net) in enumerate(capture.strobes):
        role.setdefault(net, f"strobe[{number}]")

    lines = [
        "// Generated by scripts/scan_capture.py from the netlist under check",
        "",
        "package ssr_capture_plan;",
        f"  localparam int CHAINS   = {len(chains)};",
        f"  localparam int SHIFT    = {figures['shift']};",
        f"  localparam int PATTERNS = {capture.patterns};",
        f"  localparam int INPUTS   = {max(1, len(capture.stimulus))};",
        f"  localparam int OUTPUTS  = {max(1, len(capture.strobes))};",
        f"  localparam int COMPARED = {figures['compared']};",
        f"  localparam int STROBED  = {figures['strobed']};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(len(chain)) for chain in chains)}}};",
        f"  localparam int PORT [CHAINS] = '{{{', '.join(str(chain.index) for chain in chains)}}};",
        f"  localparam string DATA = \"{os.path.abspath(out)}\";",
        "endpackage",
        "",
        "module ssr_capture_harness (",
        "  input  logic                                     entered,",
        "  input  logic                                     test_clk,",
        "  input  logic                                     scan_en,",
        "  input  logic [ssr_capture_plan::CHAINS-1:0]      chain_in,",
        "  output logic [ssr_capture_plan::CHAINS-1:0]      chain_out,",
        "  input  logic [ssr_capture_plan::INPUTS-1:0]      stimulus,",
        "  output logic [ssr_capture_plan::OUTPUTS-1:0]     strobe",
        ");",
        "",
    ]
    connections = []
    for port in top.ports:
        bits = netlist.port_bits(top, port)
        parts = [role[design.ids[bit]] for bit in bits]
        text = parts[0] if len(parts) == 1 else "{" + ", ".join(parts) + "}"
        connections.append(f"    .{port} ({text})")
    lines.append(f"  {setup.args.top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    numbers = {name: number for number, (name, _) in enumerate(capture.strobes)}
    for path, master, connections in design.boxes:
        for bit, (direction, net) in connections.items():
            port, _, index = bit.partition("[")
            if direction == "output":
                drive = "dut." + sv_name(path) + "." + port + "_drive" + ("[" + index if index else "")
                lines.append(f"  always_comb {drive} = {role[net]};")
            else:
                lines.append(f"  assign strobe[{numbers[path + '/' + bit]}] = dut.{sv_name(path)}.{bit};")
    if mode_check:
        held = {name: role[net] for name, net in design.inputs}
        lines += [
            "",
            "  ssr_test_mode_check u_test_mode_check (",
            f"    .clk_core   ({held['clk_core']}),",
            f"    .clk_cfg    ({held['clk_cfg']}),",
            f"    .test_clk   ({held['test_clk']}),",
            f"    .test_mode  ({held['test_mode']}),",
            f"    .core_rst_n ({held['core_rst_n']}),",
            f"    .cfg_rst_n  ({held['cfg_rst_n']})",
            "  );",
        ]
    lines += ["", "endmodule", ""]

    for master in sorted({master for _, master, _ in design.boxes}):
        module = setup.modules[master]
        lines += [f"module {master} ("]
        declarations = []
        for port in module.ports:
            direction = module.directions[port]
            selected = module.ranges.get(port)
            width = f" [{selected[0]}:{selected[1]}]" if selected else ""
            declarations.append(f"  {direction} logic{width} {port}")
        lines.append(",\n".join(declarations))
        lines.append(");")
        lines.append("")
        for port in module.ports:
            if module.directions[port] == "output":
                selected = module.ranges.get(port)
                width = f" [{selected[0]}:{selected[1]}]" if selected else ""
                lines.append(f"  logic{width} {port}_drive;")
                lines.append(f"  assign {port} = {port}_drive;")
        lines += ["", "endmodule", ""]
    with open(os.path.join(out, "harness.sv"), "w") as handle:
        handle.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Netlist copies for the failing runs
# ----------------------------------------------------------------------------

def instance_statement(text, name):
    # Span of the statement of one instance in a netlist text. A plain name
    # may still be written escaped there, as the clock gates are.
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        pattern = r"\\?" + re.escape(name)
    else:
        pattern = re.escape("\\" + name)
    found = re.search(r"(?m)^\s*\w+\s+" + pattern + r"\s*\(", text)
    if not found:
        raise ScanError(f"instance {name} not found in the netlist text")
    end = text.index(";", found.end())
    return found.start(), end


def replace_pin(text, instance, pin, net):
    start, end = instance_statement(text, instance)
    statement = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\s*\(\s*([^()]*?)\s*\)", f".{pin}({net})", statement)
    if count != 1:
        raise ScanError(f"pin {pin} of {instance} not found")
    old = re.search(r"\." + pin + r"\s*\(\s*([^()]*?)\s*\)", statement).group(1)
    return text[:start] + changed + text[end:], old


def plant(setup, chains, capture, args):
    # Stuck net: the net at the D pin of the middle flop of the first chain,
    # tied to the complement of its value before the first capture edge of
    # pattern 2, which is random. Its driver's output goes to a new open net.
    evaluator = setup.evaluator
    chain = chains[0]
    stage = chain.stages[len(chain) // 2]
    flop = stage.flop
    net = flop.pins["D"]
    with open(args.plant_from) as handle:
        text = handle.read()
    if args.plant == "stuck":
        driver = evaluator.drivers[net]
        if not isinstance(driver, netlist.Cell):
            raise ScanError(f"net at {flop.name}/D has no cell driver")
        value = capture_value(capture, net)
        if value is None:
            raise ScanError(f"net at {flop.name}/D is unknown in pattern 2")
        stuck = 1 - value
        net_name = verilog_net(setup.design.names[net])
        output = [pin for pin in driver.type.outputs if driver.pins.get(pin) == net][0]
        text, _ = replace_pin(text, driver.name.split("/")[-1], output, "capture_stuck_open")
        tie = "TIEHIx1_ASAP7_75t_R" if stuck else "TIELOx1_ASAP7_75t_R"
        tie_pin = "H" if stuck else "L"
        text = add_statements(text, args.top, [f" wire capture_stuck_open;",
                                               f" {tie} capture_stuck_tie (.{tie_pin}({net_name}));"])
        print(f"note planted: net {net_name} (driven by {driver.name}/{output}, "
              f"read by {flop.name}/D) tied to {stuck}")
    elif args.plant == "gate_se":
        gate, behind = planted_gate(capture, chain)
        test = gate.type.gate_pins["test"]
        text, old = replace_pin(text, gate.name.split("/")[-1], test, "capture_gate_test")
        text = add_statements(text, args.top, [" wire capture_gate_test;",
                                               " TIELOx1_ASAP7_75t_R capture_gate_tie (.L(capture_gate_test));"])
        print(f"note planted: clock gate {gate.name} pin {test} tied to 0 in place of {old}, "
              f"ahead of {len(behind)} chain flops ({', '.join(behind)})")
    else:
        # Chain order: positions p, p+1, p+2 of the first chain take the scan
        # inputs of p+2, p and p+1, so the chain keeps its length
        position = len(chain) // 2
        stages = chain.stages[position:position + 3]
        nets = [stage.flop.pins["SI"] for stage in stages]
        names = [verilog_net(setup.design.names[net]) for net in nets]
        for stage, name in zip(stages, [names[2], names[0], names[1]]):
            text, _ = replace_pin(text, stage.flop.name.split("/")[-1], "SI", name)
        print(f"note planted: chain {chain.index} positions {position} to {position + 2} reordered "
              f"({', '.join(stage.flop.name for stage in stages)})")
    with open(args.plant_out, "w") as handle:
        handle.write(text)


def planted_gate(capture, chain):
    # The first clock gate with a test pin on the clock path of a flop from
    # the middle of the first chain onwards, and the chain flops behind it
    stages = chain.stages[len(chain) // 2:] + chain.stages[:len(chain) // 2]
    for stage in stages:
        for gate in sorted(capture.gate_paths[stage.flop], key=lambda gate: gate.name):
            if "test" in gate.type.gate_pins:
                behind = [f"chain {other.index} position {position}"
                          for other in capture.chains for position, entry in enumerate(other.stages)
                          if gate in capture.gate_paths[entry.flop]]
                return gate, behind
    raise ScanError(f"no clock gate with a test pin on chain {chain.index}")


def verilog_net(name):
    name = name.split("/")[-1]
    return name + " " if name.startswith("\\") else name


def capture_value(capture, net):
    # Value of a net before the first capture edge of pattern 2
    setup = capture.setup
    evaluator = setup.evaluator
    mask = capture.mask
    high, low, _ = evaluator.new_values(capture.patterns)
    for held, value in setup.holds.items():
        (high if value else low)[held] = mask
    low[setup.scan_enable] = mask
    low[setup.clock] = mask
    for stim, value in capture.stimulus_values.items():
        high[stim], low[stim] = value, mask & ~value
    state = {}
    for chain in capture.chains:
        for stage in chain.stages:
            state[stage.flop] = capture.state_of(stage)
    capture.set_state(high, low, state)
    evaluator.settle(high, low, mask)
    if (high[net] >> 2) & 1:
        return 1
    if (low[net] >> 2) & 1:
        return 0
    return None


def add_statements(text, module, statements):
    found = re.search(r"\bmodule\s+" + re.escape(module) + r"\b.*?\bendmodule\b", text, re.S)
    if not found:
        raise ScanError(f"module {module} not found in the netlist text")
    end = found.end() - len("endmodule")
    return text[:end] + "\n".join(statements) + "\n" + text[end:]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def arguments(argv=None):
    parser = argparse.ArgumentParser(description="Scan capture patterns and expected responses")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--box", action="append", default=[])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--enter", action="append", default=[])
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--chains", action="append", default=[])
    parser.add_argument("--tile-chains", action="append", default=[])
    parser.add_argument("--patterns", type=int, default=32)
    parser.add_argument("--double-every", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--loads-by-name", action="store_true")
    parser.add_argument("--weight", action="append", default=[])
    parser.add_argument("--uncontrolled", action="append", default=[])
    parser.add_argument("--mode-check", action="store_true")
    parser.add_argument("--out", required=True)
    parser.add_argument("--plant", choices=("stuck", "order", "gate_se"))
    parser.add_argument("--plant-from")
    parser.add_argument("--plant-out")
    args = parser.parse_args(argv)
    args.weights = [(entry.split("=")[0], float(entry.split("=")[1])) for entry in args.weight]
    return args


def prepare(args, report):
    setup = Setup(args)
    chains, inactive, _ = trace_chains(setup)
    if args.chains or args.tile_chains:
        read_reports(args.chains, args.tile_chains, chains)
    else:
        raise ScanError("no chain report given")
    report.append(f"note capture: {len(chains)} chains traced ({sum(len(chain) for chain in chains)} flops), "
                  f"{len(inactive)} scan ports end at black boxes")
    capture = Capture(setup, chains, args.patterns + 2, args.seed)
    uncontrolled = [flop for flop in capture.off_chain
                    if any(fnmatch.fnmatchcase(flop.name, pattern) for pattern in args.uncontrolled)]
    listed_on_chain = [pattern for pattern in args.uncontrolled
                       if not any(fnmatch.fnmatchcase(flop.name, pattern) for flop in capture.off_chain)]
    for pattern in listed_on_chain:
        report.append(f"note capture: uncontrolled entry {pattern} matches no storage off the chains")
    report.append(f"note capture: {len(capture.off_chain)} storage cells off the chains, "
                  f"{len(uncontrolled)} of them listed as uncontrolled")
    return setup, chains, capture, uncontrolled


def main():
    args = arguments()
    report = []
    try:
        setup, chains, capture, uncontrolled = prepare(args, report)
        strobes, final, unknown = expected(setup, capture, uncontrolled, report)
        figures = write_files(setup, capture, strobes, final, args.out)
        write_harness(setup, capture, figures, args.out, args.mode_check)
        if args.plant:
            plant(setup, chains, capture, args)
    except ScanError as error:
        print("\n".join(report))
        fail(f"capture: {error}")
    flops = len(capture.chain_flops)
    report.append(f"FIGURE capture patterns {capture.patterns}, {bin(capture.double).count('1')} with two pulses, "
                  f"{figures['shift']} shift cycles")
    report.append(f"FIGURE capture chain bits expected {figures['compared']}, output bits {figures['strobed']}, "
                  f"{unknown} unknown bits masked")
    report.append(f"FIGURE capture {figures['changed']} of {flops} chain flops capture a value unlike their load")
    print("\n".join(report))
    if figures["changed"] * 2 < flops:
        fail(f"capture: only {figures['changed']} of {flops} flops change in capture, so a capture that "
             f"does nothing could pass")
    with open(os.path.join(args.out, "expected.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
