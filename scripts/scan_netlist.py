# ============================================================================
# scan_netlist.py    Flat gate netlist and three-valued evaluator
# ============================================================================

import glob
import gzip
import os
import re
import sys

KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class ScanError(Exception):
    pass


def fail(message):
    print(f"CHECK FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

class Expression:
    # Tree of ("var", name), ("const", 0|1), ("not", a), ("and"|"or"|"xor", a, b)

    TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        for name, const, other in self.TOKEN.findall(text.strip()):
            if name:
                self.tokens.append(("var", name))
            elif const:
                self.tokens.append(("const", int(const)))
            elif other.strip():
                self.tokens.append(("op", other))
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ScanError(f"unparsed function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        left = self.parse_and()
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            left = ("or", left, self.parse_and())
        return left

    def parse_and(self):
        left = self.parse_xor()
        while True:
            token = self.peek()
            if token in (("op", "*"), ("op", "&")):
                self.take()
            elif not (token[0] in ("var", "const") or token in (("op", "("), ("op", "!"))):
                return left
            left = ("and", left, self.parse_xor())

    def parse_xor(self):
        left = self.parse_unary()
        while self.peek() == ("op", "^"):
            self.take()
            left = ("xor", left, self.parse_unary())
        return left

    def parse_unary(self):
        token = self.take()
        if token == ("op", "!"):
            node = ("not", self.parse_unary())
        elif token == ("op", "("):
            node = self.parse_or()
            if self.take() != ("op", ")"):
                raise ScanError(f"unbalanced function '{self.text}'")
        elif token[0] in ("var", "const"):
            node = token
        else:
            raise ScanError(f"unparsed function '{self.text}'")
        while self.peek() == ("op", "'"):
            self.take()
            node = ("not", node)
        return node

    def variables(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "var":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.variables(child) for child in node[1:]))


def code(node, names, lines):
    # Code for the pair (known ones, known zeros) of a tree. Returns the names
    # of the two values and appends the statements that set them.
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return ("M", "0") if node[1] else ("0", "M")
    if kind == "not":
        high, low = code(node[1], names, lines)
        return low, high
    a_high, a_low = code(node[1], names, lines)
    b_high, b_low = code(node[2], names, lines)
    index = len(lines)
    high, low = f"h{index}", f"l{index}"
    if kind == "and":
        lines.append(f"{high} = {a_high} & {b_high}; {low} = {a_low} | {b_low}")
    elif kind == "or":
        lines.append(f"{high} = {a_high} | {b_high}; {low} = {a_low} & {b_low}")
    else:
        lines.append(f"{high} = ({a_high} & {b_low}) | ({a_low} & {b_high}); "
                     f"{low} = ({a_high} & {b_high}) | ({a_low} & {b_low})")
    return high, low


class CellType:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.state_inverse = None
        self.next_state = None
        self.clocked_on = None
        self.clear = None
        self.preset = None
        self.clear_preset = None
        self.gate = None
        self.gate_kind = None
        self.gate_pins = {}
        self.latch = False
        self.evaluate = None

    @property
    def sequential(self):
        return self.state is not None

    @property
    def scan(self):
        return self.sequential and "SI" in self.inputs and "SE" in self.inputs

    def compile_gate(self):
        # Integrated clock gate with its latch as a pseudo net. The latch is
        # transparent while CLK is low and holds while it is high, so each
        # settle with the clock high reads the value of the settle before.
        clock = self.gate_pins["clock"]
        enable = self.gate_pins["enable"]
        test = self.gate_pins.get("test")
        lines = ["ch = H[p_%s]; cl = L[p_%s]; cx = M & ~(ch | cl)" % (clock, clock)]
        if test and self.gate_kind == "latch_posedge_precontrol":
            lines.append(f"dh = H[p_{enable}] | H[p_{test}]; dl = L[p_{enable}] & L[p_{test}]")
        else:
            lines.append(f"dh = H[p_{enable}]; dl = L[p_{enable}]")
        lines += [
            "qh = (cl & dh) | (ch & H[p_latch]) | (cx & dh & H[p_latch])",
            "ql = (cl & dl) | (ch & L[p_latch]) | (cx & dl & L[p_latch])",
            "H[p_latch] = qh; L[p_latch] = ql",
        ]
        if test and self.gate_kind == "latch_posedge_postcontrol":
            lines.append(f"qh = qh | H[p_{test}]; ql = ql & L[p_{test}]")
        lines.append(f"if p_{self.gate} >= 0: H[p_{self.gate}] = ch & qh; L[p_{self.gate}] = cl | ql")
        self.arguments = list(self.inputs) + [GATE_LATCH, self.gate]
        arguments = ", ".join("p_" + pin for pin in self.arguments)
        body = "\n    ".join(lines)
        namespace = {}
        exec(f"def evaluate(H, L, M, {arguments}):\n    {body}\n", namespace)
        self.evaluate = namespace["evaluate"]

    def gate_closed(self, high, low, mask, pins, latch):
        # Patterns in which the gate is known to block the clock: its latch
        # holds 0 and, after the latch, the test pin is 0
        closed = low[latch]
        test = self.gate_pins.get("test")
        if test and self.gate_kind == "latch_posedge_postcontrol":
            closed &= low[pins[test]]
        return closed & mask

    def compile(self):
        # One function a cell type: f(H, L, M, pins...), each pin argument the
        # number of its net. A flop's outputs read its state from the pseudo
        # nets of the two state variables.
        inputs = list(self.inputs)
        if self.sequential:
            inputs += [self.state, self.state_inverse]
        names = {pin: (f"H[p_{pin}]", f"L[p_{pin}]") for pin in inputs}
        lines = []
        if self.sequential:
            lines.append(f"H[p_{self.state_inverse}] = L[p_{self.state}]; "
                         f"L[p_{self.state_inverse}] = H[p_{self.state}]")
        for pin, function in self.outputs.items():
            high, low = code(function.tree, names, lines)
            lines.append(f"if p_{pin} >= 0: H[p_{pin}] = {high}; L[p_{pin}] = {low}")
        self.arguments = inputs + list(self.outputs)
        arguments = ", ".join("p_" + pin for pin in self.arguments)
        body = "\n    ".join(lines) or "pass"
        namespace = {}
        exec(f"def evaluate(H, L, M, {arguments}):\n    {body}\n", namespace)
        self.evaluate = namespace["evaluate"]

    def compile_expression(self, expression):
        # f(H, L, M, inputs..., state, inverse) -> (high, low) of one expression
        pins = list(self.inputs) + ([self.state, self.state_inverse] if self.sequential else [])
        names = {pin: (f"H[p_{pin}]", f"L[p_{pin}]") for pin in pins}
        lines = []
        if self.sequential:
            lines.append(f"H[p_{self.state_inverse}] = L[p_{self.state}]; "
                         f"L[p_{self.state_inverse}] = H[p_{self.state}]")
        high, low = code(expression.tree, names, lines)
        lines.append(f"return {high}, {low}")
        arguments = ", ".join("p_" + pin for pin in pins)
        namespace = {}
        body = "\n    ".join(lines)
        exec(f"def evaluate(H, L, M, {arguments}):\n    {body}\n", namespace)
        return namespace["evaluate"]

    def function_of(self, expression, values):
        # Three-valued value of an expression for scalar pin values 0, 1, None
        function = _scalar.get(id(expression))
        if function is None:
            names = {pin: (f"V['{pin}'][0]", f"V['{pin}'][1]") for pin in expression.variables()}
            lines = []
            high, low = code(expression.tree, names, lines)
            lines.append(f"return {high}, {low}")
            namespace = {}
            body = "\n    ".join(lines)
            exec(f"def evaluate(V, M):\n    {body}\n", namespace)
            function = _scalar[id(expression)] = (namespace["evaluate"], expression)
        pairs = {}
        for pin in expression.variables():
            value = values.get(pin)
            pairs[pin] = (1, 0) if value == 1 else (0, 1) if value == 0 else (0, 0)
        high, low = function[0](pairs, 1)
        return 1 if high else 0 if low else None


_scalar = {}

GATE_LATCH = "latch"
GATE_KINDS = ("latch_posedge", "latch_posedge_precontrol", "latch_posedge_postcontrol")
GATE_ROLES = {"clock_gate_clock_pin": "clock", "clock_gate_enable_pin": "enable", "clock_gate_test_pin": "test"}


def base_name(master):
    return KIT_SUFFIX.sub("", master)


def read_liberty(directory):
    files = sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_*_RVT_TT_nldm_*.lib*")))
    files = [path for path in files if "FAKE" not in path and "SRAM" not in path]
    groups = {os.path.basename(path).split("_")[1] for path in files}
    missing = {"AO", "INVBUF", "OA", "SEQ", "SIMPLE"} - groups
    if missing:
        raise ScanError(f"no RVT TT Liberty of {' '.join(sorted(missing))} in {directory}")
    cells = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            read_liberty_file(handle, cells, path)
    return cells


GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty_file(handle, cells, path):
    depth = 0
    cell = None
    group = None
    group_depth = 0
    for line in handle:
        opened = line.count("{")
        closed = line.count("}")
        if opened:
            found = GROUP.match(line)
            if found:
                kind, argument = found.group(1), found.group(2).strip()
                if kind == "cell" and depth == 1:
                    cell = CellType(base_name(argument))
                    cells[cell.name] = cell
                elif cell is not None and depth == 2 and kind in ("pin", "ff", "latch", "statetable"):
                    group = (kind, argument)
                    group_depth = depth + 1
                    if kind == "ff":
                        cell.state, cell.state_inverse = [part.strip() for part in argument.split(",")]
                    elif kind in ("latch", "statetable"):
                        cell.latch = True
        elif cell is not None and group is None and depth == 2:
            found = ATTRIBUTE.match(line)
            if found and found.group(1) == "clock_gating_integrated_cell":
                cell.gate_kind = found.group(2).strip()
        elif group is not None and depth == group_depth:
            found = ATTRIBUTE.match(line)
            if found:
                key, value = found.group(1), found.group(2).strip()
                kind, argument = group
                if kind == "pin":
                    if key == "direction" and value == "input":
                        cell.inputs.append(argument)
                    elif key in ("function", "state_function"):
                        cell.outputs[argument] = Expression(value)
                    elif key == "clock_gate_out_pin":
                        cell.gate = argument
                    elif key in GATE_ROLES and value == "true":
                        cell.gate_pins[GATE_ROLES[key]] = argument
                elif kind == "ff":
                    if key == "next_state":
                        cell.next_state = Expression(value)
                    elif key == "clocked_on":
                        cell.clocked_on = Expression(value)
                    elif key == "clear":
                        cell.clear = Expression(value)
                    elif key == "preset":
                        cell.preset = Expression(value)
                    elif key == "clear_preset_var1":
                        cell.clear_preset = value
        depth += opened - closed
        if group is not None and depth < group_depth:
            group = None
        if cell is not None and depth < 2:
            cell = None
    if depth != 0:
        raise ScanError(f"{path}: unbalanced braces")


def prepare_cells(cells, masters):
    # Integrated clock gates are modelled from their Liberty description,
    # with the latch kept between settles. Their output function is also
    # kept as CLK & (ENA | SE), which the chain tracer reads.
    for name in masters:
        cell = cells.get(name)
        if cell is None:
            raise ScanError(f"cell {name} has no Liberty function")
        if cell.evaluate is not None:
            continue
        if cell.gate:
            if cell.gate_kind not in GATE_KINDS:
                raise ScanError(f"clock gate {name} of kind {cell.gate_kind} is not supported")
            if "clock" not in cell.gate_pins or "enable" not in cell.gate_pins:
                raise ScanError(f"clock gate {name} names no clock or enable pin")
            pins = cell.gate_pins
            enable = f"({pins['enable']} + {pins['test']})" if "test" in pins else pins["enable"]
            cell.latch = False
            cell.outputs = {cell.gate: Expression(f"{pins['clock']} * {enable}")}
            cell.compile_gate()
            continue
        elif cell.latch:
            raise ScanError(f"latch {name} is not supported by the capture evaluator")
        if cell.sequential and (cell.next_state is None or cell.clocked_on is None):
            raise ScanError(f"flop {name} has no next_state or clocked_on")
        cell.compile()
    return cells


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


class ModuleText:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []


def bits_of_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def read_verilog(path):
    try:
        with open(path) as handle:
            tokens = TOKEN.findall(strip_comments(handle.read()))
    except OSError as error:
        raise ScanError(f"cannot read {path}: {error.strerror}")
    modules = {}
    index = 0

    def expect(text):
        nonlocal index
        if tokens[index] != text:
            raise ScanError(f"{path}: '{text}' expected, found '{' '.join(tokens[index:index + 8])}'")
        index += 1

    def read_range():
        nonlocal index
        if tokens[index] != "[":
            return None
        msb = int(tokens[index + 1])
        if tokens[index + 2] == ":":
            lsb = int(tokens[index + 3])
            index += 5
        else:
            lsb = msb
            index += 3
        return msb, lsb

    def read_expression():
        # A list of bit references: (name, bit or None), or ("'0"|"'1", None)
        nonlocal index
        token = tokens[index]
        if token == "{":
            index += 1
            parts = []
            while tokens[index] != "}":
                parts += read_expression()
                if tokens[index] == ",":
                    index += 1
            index += 1
            return parts
        if token == ")":
            return []
        if "'" in token:
            index += 1
            width, value = token.split("'")
            digits = value[1:].replace("_", "")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            if any(char in "xXzZ" for char in digits):
                raise ScanError(f"{path}: unknown constant {token}")
            number = int(digits, base)
            return [("'" + str((number >> bit) & 1), None) for bit in reversed(range(int(width)))]
        index += 1
        selected = read_range()
        if selected is None:
            return [(token, None)]
        return [(token, bit) for bit in bits_of_range(*selected)]

    while index < len(tokens):
        if tokens[index] != "module":
            raise ScanError(f"{path}: unparsed text '{' '.join(tokens[index:index + 8])}'")
        module = ModuleText(tokens[index + 1])
        index += 2
        expect("(")
        while tokens[index] != ")":
            if tokens[index] != ",":
                module.ports.append(tokens[index])
            index += 1
        index += 1
        expect(";")
        while tokens[index] != "endmodule":
            keyword = tokens[index]
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                index += 1
                selected = read_range()
                while True:
                    name = tokens[index]
                    index += 1
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword
                    if selected is not None:
                        module.ranges[name] = selected
                    if tokens[index] == ",":
                        index += 1
                        continue
                    expect(";")
                    break
                continue
            if keyword == "assign":
                raise ScanError(f"{path}: assign statements are not supported ({' '.join(tokens[index:index + 6])})")
            master, name = tokens[index], tokens[index + 1]
            index += 2
            expect("(")
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                expect(".")
                pin = tokens[index]
                index += 1
                expect("(")
                pins[pin] = read_expression()
                expect(")")
            index += 1
            expect(";")
            module.instances.append((master, name, pins))
        index += 1
        modules[module.name] = module
    return modules


def bit_name(name, bit):
    return name if bit is None else f"{name}[{bit}]"


def port_bits(module, port):
    selected = module.ranges.get(port)
    if selected is None:
        return [port]
    return [f"{port}[{bit}]" for bit in bits_of_range(*selected)]


# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------

class Cell:
    __slots__ = ("name", "type", "pins")

    def __init__(self, name, cell_type, pins):
        self.name = name
        self.type = cell_type
        self.pins = pins


class Design:
    # Net 0 is constant 0 and net 1 constant 1. Every other net is a bit of
    # the flattened netlist, named with its instance path ("u_tile0/_01234_").

    def __init__(self):
        self.names = ["'0", "'1"]
        self.ids = {"'0": 0, "'1": 1}
        self.cells = []
        self.boxes = []
        self.inputs = []
        self.outputs = []
        self.types = {}

    def net(self, name):
        number = self.ids.get(name)
        if number is None:
            number = len(self.names)
            self.ids[name] = number
            self.names.append(name)
        return number


def flatten(modules, top, cells, boxes=()):
    # boxes: module names kept as black boxes, with their pins recorded
    design = Design()
    if top not in modules:
        raise ScanError(f"module {top} is not in the netlist")
    module = modules[top]
    for port in module.ports:
        direction = module.directions.get(port)
        if direction not in ("input", "output"):
            raise ScanError(f"port {port} of {top} is {direction}")
        for bit in port_bits(module, port):
            entry = (bit, design.net(bit))
            (design.inputs if direction == "input" else design.outputs).append(entry)
    used = set()
    expand(design, modules, module, "", {}, cells, set(boxes), used)
    for name in used:
        design.types[name] = cells[name]
    return design


def expand(design, modules, module, prefix, outer, cells, boxes, used):
    def local(name, bit):
        key = bit_name(name, bit)
        if name.startswith("'"):
            return int(name[1])
        if key in outer:
            return outer[key]
        if bit is None and name in module.ranges:
            raise ScanError(f"{module.name}: whole bus {name} where one bit is expected")
        return design.net(prefix + key)

    def references(parts):
        result = []
        for name, bit in parts:
            if bit is None and name in module.ranges:
                result += [local(name, value) for value in bits_of_range(*module.ranges[name])]
            else:
                result.append(local(name, bit))
        return result

    for master, name, pins in module.instances:
        path = prefix + (name[1:] if name.startswith("\\") else name)
        if master in modules and master not in boxes:
            child = modules[master]
            inner = {}
            for pin, parts in pins.items():
                nets = references(parts)
                bits = port_bits(child, pin)
                if nets and len(nets) != len(bits):
                    raise ScanError(f"{path}: pin {pin} has {len(nets)} bits for {len(bits)}")
                inner.update(zip(bits, nets))
            expand(design, modules, child, path + "/", inner, cells, boxes, used)
            continue
        if master in boxes:
            child = modules[master]
            connections = {}
            for pin, parts in pins.items():
                nets = references(parts)
                for bit, net in zip(port_bits(child, pin), nets):
                    connections[bit] = (child.directions[pin], net)
            design.boxes.append((path, master, connections))
            continue
        base = base_name(master)
        if PHYSICAL.match(base):
            continue
        cell_type = cells.get(base)
        if cell_type is None:
            raise ScanError(f"{path}: cell {master} has no Liberty function")
        used.add(base)
        connections = {}
        for pin, parts in pins.items():
            nets = references(parts)
            if len(nets) > 1:
                raise ScanError(f"{path}: pin {pin} has {len(nets)} bits")
            connections[pin] = nets[0] if nets else -1
        for pin in cell_type.inputs:
            if connections.get(pin, -1) < 0:
                raise ScanError(f"{path}: input {pin} of {master} is not connected")
        design.cells.append(Cell(path, cell_type, connections))


# ----------------------------------------------------------------------------
# Evaluation
# ----------------------------------------------------------------------------

class Evaluator:
    # Net values are pairs of bit masks over the patterns: H holds the
    # patterns in which a net is known 1, L those in which it is known 0.

    def __init__(self, design):
        self.design = design
        count = len(design.names)
        self.drivers = [None] * count
        self.loads = [[] for _ in range(count)]
        self.flops = []
        for cell in design.cells:
            for pin in cell.type.outputs:
                net = cell.pins.get(pin, -1)
                if net < 0:
                    continue
                if net < 2 or self.drivers[net] is not None:
                    raise ScanError(f"net {design.names[net]} has more than one driver ({cell.name})")
                self.drivers[net] = cell
            for pin in cell.type.inputs:
                self.loads[cell.pins[pin]].append((cell, pin))
            if cell.type.sequential:
                self.flops.append(cell)
        for _, net in design.inputs:
            if self.drivers[net] is not None:
                raise ScanError(f"input {design.names[net]} is driven by {self.drivers[net].name}")
            self.drivers[net] = "input"
        for _, _, connections in design.boxes:
            for direction, net in connections.values():
                if direction == "output":
                    if self.drivers[net] is not None:
                        raise ScanError(f"net {design.names[net]} has more than one driver")
                    self.drivers[net] = "box"
        # State pseudo nets of the flops and the clock gate latches follow
        # the real nets
        self.state = {}
        for cell in self.flops:
            self.state[cell] = (self.add_net(), self.add_net())
        self.gates = [cell for cell in design.cells if cell.type.gate]
        self.latch = {cell: self.add_net() for cell in self.gates}
        self.order = self.levelize()
        self.schedule = []
        for cell in self.order:
            arguments = []
            for pin in cell.type.arguments:
                if cell.type.sequential and pin == cell.type.state:
                    arguments.append(self.state[cell][0])
                elif cell.type.sequential and pin == cell.type.state_inverse:
                    arguments.append(self.state[cell][1])
                elif cell.type.gate and pin == GATE_LATCH:
                    arguments.append(self.latch[cell])
                else:
                    arguments.append(cell.pins.get(pin, -1))
            self.schedule.append((cell.type.evaluate, tuple(arguments)))

    def add_net(self):
        self.design.names.append(None)
        self.drivers.append(None)
        self.loads.append([])
        return len(self.design.names) - 1

    def levelize(self):
        # Flops and inputs start the order, then every gate after its drivers
        waiting = {}
        ready = []
        order = list(self.flops)
        for cell in self.design.cells:
            if cell.type.sequential:
                continue
            count = 0
            for pin in cell.type.inputs:
                driver = self.drivers[cell.pins[pin]]
                if isinstance(driver, Cell) and not driver.type.sequential:
                    count += 1
            waiting[cell] = count
            if count == 0:
                ready.append(cell)
        while ready:
            cell = ready.pop()
            order.append(cell)
            for pin in cell.type.outputs:
                net = cell.pins.get(pin, -1)
                if net < 0:
                    continue
                for load, _ in self.loads[net]:
                    if load.type.sequential:
                        continue
                    waiting[load] -= 1
                    if waiting[load] == 0:
                        ready.append(load)
        stuck = [cell.name for cell, count in waiting.items() if count > 0]
        if stuck:
            raise ScanError(f"combinational loop through {len(stuck)} cells, first {stuck[0]}")
        return order

    def new_values(self, patterns):
        count = len(self.design.names)
        mask = (1 << patterns) - 1
        high = [0] * count
        low = [0] * count
        high[1] = mask
        low[0] = mask
        return high, low, mask

    def settle(self, high, low, mask):
        for function, arguments in self.schedule:
            function(high, low, mask, *arguments)
