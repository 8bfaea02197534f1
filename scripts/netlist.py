# ============================================================================
# netlist.py    Structural Verilog reader for project checks
# ============================================================================

import re
import sys

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")

DECLARATIONS = ("input", "output", "inout", "wire", "tri", "reg", "supply0",
                "supply1", "assign")

INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.\s*(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.instances = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def statements(body):
    # An escaped name runs to the next white space and may hold a semicolon,
    # so it is copied whole.
    current = []
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if char == ";":
            yield "".join(current).strip()
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        raise NetlistError("text after the last statement: " + "".join(current).strip()[:80])


def read(path):
    try:
        with open(path) as handle:
            text = strip_comments(handle.read())
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")

    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*(.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1))
        body = match.group(2)
        header_end = body.find(";")
        if header_end < 0:
            raise NetlistError(f"module {module.name} has no port list")
        for statement in statements(body[header_end + 1:]):
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in DECLARATIONS:
                continue
            found = INSTANCE.match(statement)
            if not found or found.group(3).strip() and not found.group(3).strip().startswith("."):
                raise NetlistError(f"{path}: unparsed statement in {module.name}: {statement[:100]}")
            pins = {pin: net for pin, net in CONNECTION.findall(found.group(3))}
            module.instances.append(Instance(found.group(1), found.group(2), pins))
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


def pick_top(modules, top):
    if top:
        if top not in modules:
            raise NetlistError(f"module {top} is not in the netlist")
        return modules[top]
    used = {inst.master for module in modules.values() for inst in module.instances}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        raise NetlistError("give the top module, the netlist has roots " + " ".join(roots))
    return modules[roots[0]]


def fail(message):
    print(f"CHECK FAIL {message}")
    sys.exit(1)
