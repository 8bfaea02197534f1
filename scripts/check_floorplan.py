#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py    Floorplan and scan targets of one level
# ============================================================================

import argparse
import re
import sys

TILE_UTILIZATION_MAX = 0.58
REGION_UTILIZATION_MAX = 0.54
CHANNEL_MAX_UM = 12.0
TOP_ASPECT_RANGE = (3.0, 4.0)
TOP_LAYER = {"ssr_tile": "M5", "ssr_top": "M7"}
TILE_SUPPLY_LAYER = "M6"
CHAINS = {"ssr_tile": (0, 4), "ssr_top": (32, 4)}
TILE_CHAINS = 4
EDGE_TOLERANCE_UM = 1.0

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def passed(message):
    print(f"pass  {message}")


def check(condition, message):
    if condition:
        passed(message)
    else:
        fail(message)


def layer_index(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ValueError(f"not a metal layer: {name}")
    return int(match.group(1))


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def read_settings(path):
    """Reads the 'set NAME VALUE' lines of a settings file, braces included."""
    text = open(path).read()
    settings = {}
    position = 0
    line = 1
    while position < len(text):
        if text[position] == "\n":
            line += 1
            position += 1
            continue
        if text[position] in " \t":
            position += 1
            continue
        if text[position] == "#":
            position = text.find("\n", position)
            position = len(text) if position < 0 else position
            continue
        match = re.compile(r"set\s+(\w+)\s+").match(text, position)
        if not match:
            end = text.find("\n", position)
            raise ValueError(f"{path}:{line}: unparsed line: {text[position:end].strip()}")
        name = match.group(1)
        position = match.end()
        if text[position] in "{[":
            opening = text[position]
            closing = "}" if opening == "{" else "]"
            depth = 0
            start = position
            while True:
                if position >= len(text):
                    raise ValueError(f"{path}:{line}: unclosed {opening} in {name}")
                if text[position] == opening:
                    depth += 1
                elif text[position] == closing:
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            value = text[start:position + 1]
            line += value.count("\n")
            position += 1
            if opening == "{":
                value = value[1:-1]
        else:
            match = re.compile(r"\S+").match(text, position)
            value = match.group(0)
            position = match.end()
        settings[name] = value
    return settings


def setting(settings, name):
    if name not in settings:
        raise ValueError(f"the settings have no {name}")
    return settings[name]


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        name = None
        kind = None
        for raw in open(path):
            words = raw.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                kind, name = words
                if kind == "MACRO":
                    macros[name] = {"size": None, "class": ""}
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                kind = name = None
            elif kind == "MACRO" and words[0] == "CLASS":
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and name and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    macros[name]["size"] = size
                else:
                    sites[name] = size
    if not macros:
        raise ValueError("no MACRO in the LEF files")
    return macros, sites


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

SINGLE = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
          "GCELLGRID", "HISTORY", "TECHNOLOGY"}
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "BLOCKAGES", "SPECIALNETS", "NETS", "GROUPS", "SCANCHAINS", "FILLS", "STYLES"}


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "regions": {},
              "groups": {}, "blockages": [], "scale": None, "die": None}
    section = None
    statement = []
    statement_line = 0
    ended = False
    for number, raw in enumerate(open(path), 1):
        words = raw.split()
        if not words:
            continue
        if section is None:
            keyword = words[0]
            if keyword == "END" and words[1:] == ["DESIGN"]:
                ended = True
                continue
            if keyword in SECTIONS:
                section = keyword
                continue
            if keyword not in SINGLE or words[-1] != ";":
                raise ValueError(f"{path}:{number}: unparsed line: {raw.strip()}")
            if keyword == "UNITS":
                design["scale"] = float(words[3])
            elif keyword == "DIEAREA":
                values = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                design["die"] = values[:4]
            elif keyword == "ROW":
                design["rows"].append(words)
            continue
        if words[0] == "END" and words[1:] == [section]:
            section = None
            continue
        if not statement:
            if words[0] != "-" and section not in ("PROPERTYDEFINITIONS",):
                raise ValueError(f"{path}:{number}: unparsed line in {section}: {raw.strip()}")
            statement_line = number
        statement.extend(words)
        if words[-1] == ";":
            store(design, section, statement, path, statement_line)
            statement = []
    if not ended or section is not None:
        raise ValueError(f"{path}: the file ends before END DESIGN")
    if design["scale"] is None or design["die"] is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    return design


def store(design, section, words, path, line):
    if section == "COMPONENTS":
        name, master = unescape(words[1]), words[2]
        place = None
        orient = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (float(words[index + 2]), float(words[index + 3]))
                orient = words[index + 5]
        design["components"][name] = {"master": master, "place": place, "orient": orient}
    elif section == "PINS":
        name = unescape(words[1])
        pin = {"net": None, "layers": [], "place": None, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = unescape(words[index + 1])
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                pin["place"] = (float(words[index + 2]), float(words[index + 3]))
        design["pins"][name] = pin
    elif section == "NETS":
        name = unescape(words[1])
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        design["nets"][name] = connections
    elif section == "REGIONS":
        numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
        design["regions"][words[1]] = numbers[:4]
    elif section == "GROUPS":
        members = []
        region = None
        for index, word in enumerate(words[2:], 2):
            if word == "+":
                if words[index + 1] == "REGION":
                    region = words[index + 2]
                break
            members.append(unescape(word))
        design["groups"][words[1]] = {"members": members, "region": region}
    elif section == "BLOCKAGES":
        if "PLACEMENT" in words:
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["blockages"].append(numbers[:4])


# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------

def cell_area(design, macros, names):
    area = 0.0
    for name in names:
        master = design["components"][name]["master"]
        if master not in macros or macros[master]["size"] is None:
            raise ValueError(f"no LEF size for {master}")
        width, height = macros[master]["size"]
        area += width * height
    return area


def row_area(design, sites):
    area = 0.0
    for words in design["rows"]:
        site = words[2]
        count_x, count_y = int(words[7]), int(words[9])
        width, height = sites[site]
        area += count_x * count_y * width * height
    return area


def pin_edge(design, pin):
    scale = design["scale"]
    x0, y0, x1, y1 = [value / scale for value in design["die"]]
    if pin["place"] is None:
        return None
    x, y = pin["place"][0] / scale, pin["place"][1] / scale
    distance, edge = min((abs(x - x0), "left"), (abs(x1 - x), "right"), (abs(y - y0), "bottom"), (abs(y1 - y), "top"))
    return edge if distance < EDGE_TOLERANCE_UM else "inside"


def signal_pins(design):
    return {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def trace_chains(design, first, count, never_last):
    """Follows each chain from scan_in through SI and QN to scan_out.

    Buffers that placement put on a chain net are passed through."""
    buffers = {name for name, component in design["components"].items()
               if re.match(r"(BUF|HB)", component["master"])}
    loads = {}
    drivers = {}
    port_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin] = net
            elif pin == "SI" or (pin == "A" and instance in buffers):
                loads.setdefault(net, []).append((instance, pin))
            elif pin == "QN" or (pin == "Y" and instance in buffers):
                drivers[(instance, pin)] = net

    def next_step(net, target, seen, depth):
        if net == target:
            return "end"
        for instance, pin in loads.get(net, []):
            if pin == "SI" and instance not in seen:
                return instance
        if depth == 0:
            return None
        for instance, pin in loads.get(net, []):
            if pin == "A":
                found = next_step(drivers.get((instance, "Y")), target, seen, depth - 1)
                if found:
                    return found
        return None

    lengths = {}
    for chain in range(first, first + count):
        net = port_net.get(f"scan_in[{chain}]")
        target = port_net.get(f"scan_out[{chain}]")
        if net is None or target is None:
            fail(f"chain {chain}: scan_in or scan_out has no net")
            continue
        flops = []
        seen = set()
        step = next_step(net, target, seen, 64)
        while step not in (None, "end"):
            seen.add(step)
            flops.append(step)
            step = next_step(drivers.get((step, "QN")), target, seen, 64)
        if step is None or not flops:
            fail(f"chain {chain}: broken after {len(flops)} flops")
            continue
        last = flops[-1]
        if any(re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*"), last) for pattern in never_last):
            fail(f"chain {chain}: ends on the synchronizer stage {last}")
        lengths[chain] = len(flops)
    return lengths


# ----------------------------------------------------------------------------
# Outline report
# ----------------------------------------------------------------------------

REPORT_LINES = {
    "ssr_tile": {("outline", "die"), ("outline", "core"), ("utilization", "core")},
    "ssr_top": {("outline", "die"), ("outline", "core"), ("utilization", "west"), ("utilization", "east"),
                ("channel", "spine"), ("channel", "column")},
}


def read_report(path):
    """Reads the floorplan stage's outline report, one 'KIND NAME VALUES' a line."""
    report = {}
    for number, raw in enumerate(open(path), 1):
        words = raw.split()
        if not words:
            continue
        if len(words) not in (3, 4) or words[0] not in ("outline", "utilization", "channel"):
            raise ValueError(f"{path}:{number}: unparsed line: {raw.strip()}")
        try:
            values = [float(word) for word in words[2:]]
        except ValueError:
            raise ValueError(f"{path}:{number}: unparsed line: {raw.strip()}") from None
        report[(words[0], words[1])] = values
    return report


def check_report(level, settings, floorplan, report):
    missing = REPORT_LINES[level] - set(report)
    check(not missing, "outline report is complete"
          + (f", missing {', '.join(' '.join(key) for key in sorted(missing))}" if missing else ""))
    scale = floorplan["scale"]
    die = [value / scale for value in floorplan["die"]]
    frozen = (float(setting(settings, "fp_die_width")), float(setting(settings, "fp_die_height")))
    reported = tuple(report.get(("outline", "die"), (0.0, 0.0)))
    built = (die[2] - die[0], die[3] - die[1])
    check(all(abs(a - b) < 0.001 for a, b in zip(frozen, reported)) and
          all(abs(a - b) < 0.001 for a, b in zip(frozen, built)),
          f"die {built[0]:.3f} x {built[1]:.3f} um is the frozen {frozen[0]:.3f} x {frozen[1]:.3f} um")
    limits = {"utilization": TILE_UTILIZATION_MAX if level == "ssr_tile" else REGION_UTILIZATION_MAX,
              "channel": CHANNEL_MAX_UM}
    for (kind, name), values in sorted(report.items()):
        if kind == "outline":
            continue
        if len(values) != 2:
            fail(f"outline report: {kind} {name} needs a value and a limit")
            continue
        value, limit = values
        unit = "um" if kind == "channel" else ""
        shown = f"{value:.3f} um" if unit else f"{100 * value:.1f}%"
        bound = f"{limits[kind]:.1f} um" if unit else f"{100 * limits[kind]:.0f}%"
        if kind == "utilization" and abs(limit - limits[kind]) < 1e-6:
            check(value <= limits[kind], f"outline report: {kind} of {name} {shown}, target {bound}")
        else:
            check(abs(limit - limits[kind]) < 1e-6 and value <= limits[kind],
                  f"outline report: {kind} of {name} {shown}, target {bound}")


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

def check_common(level, settings, floorplan, placed):
    signal_top = setting(settings, "signal_layers").split("-")[1]
    clock_top = setting(settings, "clock_layers").split("-")[1]
    check(layer_index(signal_top) <= layer_index(TOP_LAYER[level]),
          f"signal layers end at {signal_top}, limit {TOP_LAYER[level]}")
    check(layer_index(clock_top) <= layer_index(TOP_LAYER[level]),
          f"clock layers end at {clock_top}, limit {TOP_LAYER[level]}")
    for name, pin in signal_pins(placed).items():
        for layer in pin["layers"]:
            if layer_index(layer) > layer_index(TOP_LAYER[level]):
                fail(f"pin {name} on {layer}, above {TOP_LAYER[level]}")

    first, count = CHAINS[level]
    check(int(setting(settings, "scan_chains")) == count and int(setting(settings, "scan_first_chain")) == first,
          f"settings give {count} chains from {first}")
    never_last = setting(settings, "scan_never_last").split()
    lengths = trace_chains(placed, first, count, never_last)
    check(len(lengths) == count, f"{len(lengths)} of {count} chains traced, "
          + ", ".join(f"{chain}: {length}" for chain, length in sorted(lengths.items())))
    unstitched = [name for name, component in placed["components"].items()
                  if component["master"].startswith("SDFH")]
    stitched = set()
    for connections in placed["nets"].values():
        for instance, pin in connections:
            if pin == "SI":
                stitched.add(instance)
    unstitched = [name for name in unstitched if name not in stitched]
    check(not unstitched, f"every scan flop is in a chain ({len(unstitched)} left out)")
    unplaced = [name for name, component in placed["components"].items() if component["place"] is None]
    check(not unplaced, f"every instance is placed ({len(unplaced)} not)")


def check_tile(settings, floorplan, placed, macros, sites):
    names = list(floorplan["components"])
    utilization = cell_area(floorplan, macros, names) / row_area(floorplan, sites)
    check(utilization <= TILE_UTILIZATION_MAX,
          f"tile utilization at the floorplan {100 * utilization:.1f}%, limit {100 * TILE_UTILIZATION_MAX:.0f}%")

    edge = setting(settings, "pin_edge")
    check(edge == "top", f"pin edge in the settings is {edge}, the spine edge is top")
    for label, design in (("floorplan", floorplan), ("placement", placed)):
        wrong = [name for name, pin in signal_pins(design).items() if pin_edge(design, pin) != "top"]
        check(not wrong, f"{label}: every signal pin on the spine (top) edge"
              + (f", not {', '.join(sorted(wrong)[:5])}" if wrong else ""))
    for net in ("VDD", "VSS"):
        pin = placed["pins"].get(net)
        layers = set(pin["layers"]) if pin else set()
        check(layers == {TILE_SUPPLY_LAYER}, f"supply pin {net} on {sorted(layers)}, wanted {TILE_SUPPLY_LAYER}")


def check_top(settings, floorplan, placed, macros, sites):
    scale = floorplan["scale"]
    die = [value / scale for value in floorplan["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    check(TOP_ASPECT_RANGE[0] <= aspect <= TOP_ASPECT_RANGE[1],
          f"die {width:.1f} x {height:.1f} um, aspect {aspect:.2f}")

    # Regions and their cells at the floorplan
    for region in ("west", "east"):
        if region not in floorplan["regions"] or region not in floorplan["groups"]:
            fail(f"region {region} is missing")
            continue
        x0, y0, x1, y1 = [value / scale for value in floorplan["regions"][region]]
        members = floorplan["groups"][region]["members"]
        utilization = cell_area(floorplan, macros, members) / ((x1 - x0) * (y1 - y0))
        check(utilization <= REGION_UTILIZATION_MAX,
              f"{region} block {x1 - x0:.2f} um wide at {100 * utilization:.1f}%, "
              f"limit {100 * REGION_UTILIZATION_MAX:.0f}%")

    # Tiles
    tiles = {}
    for name, component in placed["components"].items():
        if macros.get(component["master"], {}).get("class", "").startswith("BLOCK"):
            match = re.search(r"(\d+)$", name)
            tiles[int(match.group(1))] = component
    check(sorted(tiles) == list(range(8)), f"tiles found: {sorted(tiles)}")
    if sorted(tiles) != list(range(8)):
        return
    tile_width, tile_height = macros[tiles[0]["master"]]["size"]
    for row, tile in sorted(tiles.items()):
        wanted = "N" if row % 2 == 0 else "FS"
        check(tile["orient"] == wanted, f"u_tile{row} orientation {tile['orient']}, wanted {wanted}")
        column_x = tiles[2 * (row // 2)]["place"][0]
        check(tile["place"][0] == column_x, f"u_tile{row} stands in column {row // 2}")
    for column in range(3):
        gap = (tiles[2 * column + 2]["place"][0] - tiles[2 * column]["place"][0]) / scale - tile_width
        check(0 < gap <= CHANNEL_MAX_UM, f"column channel {column} is {gap:.2f} um")
    spine = (tiles[1]["place"][1] - tiles[0]["place"][1]) / scale - tile_height
    check(0 < spine <= CHANNEL_MAX_UM, f"spine channel is {spine:.2f} um")

    # Keep-outs over the column channels, and no cell there or on a tile
    blocked = [[value / scale for value in box] for box in placed["blockages"]]
    for column in range(3):
        x0 = tiles[2 * column]["place"][0] / scale + tile_width
        covered = [box for box in blocked if box[0] <= x0 + 0.1 and box[2] >= x0 + 1.0]
        check(len(covered) == 2, f"column channel {column} has keep-outs in both tile rows")
    boxes = blocked + [[tile["place"][0] / scale, tile["place"][1] / scale,
                        tile["place"][0] / scale + tile_width, tile["place"][1] / scale + tile_height]
                       for tile in tiles.values()]
    inside = []
    for name, component in placed["components"].items():
        master = macros.get(component["master"])
        if master is None or master["class"].startswith("BLOCK") or component["place"] is None:
            continue
        x, y = component["place"][0] / scale, component["place"][1] / scale
        for box in boxes:
            if box[0] + 0.01 < x + 0.01 < box[2] - 0.01 and box[1] + 0.01 < y + 0.01 < box[3] - 0.01:
                inside.append(name)
                break
    check(not inside, f"no cell inside a keep-out or a tile ({len(inside)} found)")

    # Pin sides
    pins = signal_pins(placed)
    west_x1 = placed["regions"]["west"][2] / scale if "west" in placed["regions"] else 0.0
    spine_y0 = tiles[0]["place"][1] / scale + tile_height
    spine_y1 = tiles[1]["place"][1] / scale

    def where(name):
        return pin_edge(placed, pins[name]), pins[name]["place"][0] / scale, pins[name]["place"][1] / scale

    rules = []
    for name in pins:
        if name.startswith("s_axis_surfel_"):
            rules.append((name, lambda e, x, y: e == "left", "west edge"))
        elif name.startswith("m_axis_pix_"):
            rules.append((name, lambda e, x, y: e == "right", "east edge"))
        elif name.startswith("s_axil_") or name == "rail_pgood":
            rules.append((name, lambda e, x, y: e == "bottom" and x <= west_x1, "south edge, west end"))
        elif name in ("clk_core", "clk_cfg", "test_clk", "core_rst_n", "cfg_rst_n"):
            rules.append((name, lambda e, x, y: e == "left" and spine_y0 <= y <= spine_y1, "west edge at the spine"))
        elif name in ("test_mode", "scan_en"):
            rules.append((name, lambda e, x, y: e == "bottom" and x >= width / 2, "south edge, east half"))
        else:
            match = re.fullmatch(r"scan_(in|out)\[(\d+)\]", name)
            if not match:
                fail(f"pin {name} has no rule")
                continue
            bit = int(match.group(2))
            if bit >= 32:
                rules.append((name, lambda e, x, y: e == "bottom" and x >= width / 2, "south edge, east half"))
            else:
                tile = tiles[bit // TILE_CHAINS]
                x0 = tile["place"][0] / scale
                edge = "bottom" if (bit // TILE_CHAINS) % 2 == 0 else "top"
                rules.append((name, lambda e, x, y, x0=x0, edge=edge: e == edge and x0 <= x <= x0 + tile_width,
                              f"{edge} edge beyond u_tile{bit // TILE_CHAINS}"))
    wrong = [f"{name} ({rule})" for name, test, rule in rules if not test(*where(name))]
    check(not wrong, f"{len(rules)} signal pins on their edges" + (f", not {', '.join(wrong[:5])}" if wrong else ""))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level to its floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(TOP_LAYER))
    parser.add_argument("--cfg", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", required=True, nargs="+")
    arguments = parser.parse_args()
    try:
        settings = read_settings(arguments.cfg)
        macros, sites = read_lef(arguments.lef)
        floorplan = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)
        check_report(arguments.level, settings, floorplan, read_report(arguments.report))
        check_common(arguments.level, settings, floorplan, placed)
        if arguments.level == "ssr_tile":
            check_tile(settings, floorplan, placed, macros, sites)
        else:
            check_top(settings, floorplan, placed, macros, sites)
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail(f"cannot check: {error}")
    print(f"{arguments.level}: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
