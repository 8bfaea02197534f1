#!/usr/bin/env python3
# ============================================================================
# def_wire_diff.py    Nets whose routed wiring differs between two DEFs
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

ROUTE_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SHAPE_KEYS = {"SHAPE", "STYLE", "MASK"}
VIA_NAME = re.compile(r"[A-Za-z_][\w.\[\]$]*")


class DefError(Exception):
    pass

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

# Each '- NAME ... ;' statement of one section, as its words
def statements(path, section):
    try:
        handle = open(path)
    except OSError as error:
        raise DefError("%s: %s" % (path, error.strerror))
    with handle:
        inside = False
        current = None
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not inside:
                if words[:1] == [section] and len(words) == 3 and words[2] == ";":
                    inside = True
                    declared = int(words[1])
                    count = 0
                continue
            if words[:2] == ["END", section]:
                if current is not None:
                    raise DefError("%s:%d: statement open at END %s" % (path, number, section))
                if count != declared:
                    raise DefError("%s: %s declares %d nets and holds %d" % (path, section, declared, count))
                return
            if current is None:
                if not words:
                    continue
                if words[0] != "-":
                    raise DefError("%s:%d: unread line in %s: %s" % (path, number, section, line.strip()))
                current = []
            current.extend(words)
            if current[-1] == ";":
                count += 1
                yield current[:-1]
                current = None
    if not inside:
        raise DefError("%s: no %s section" % (path, section))
    raise DefError("%s: no END %s" % (path, section))


# '( x y [extension] )', where '*' repeats the previous coordinate
def point(words, index, previous):
    if words[index] != "(":
        raise DefError("'(' expected, not %r" % words[index])
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in (2, 3):
        raise DefError("bad point %s" % " ".join(words[index:end + 1]))
    coords = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise DefError("'*' with no previous point")
            coords.append(previous[axis])
        else:
            coords.append(int(value))
    extension = int(values[2]) if len(values) == 3 else None
    return (coords[0], coords[1]), extension, end + 1


# Connections, shapes (wires, vias, patches) and length per layer of a net
def wiring(words, name):
    shapes = Counter()
    lengths = defaultdict(int)
    pins = []
    index = 1
    while index < len(words) and words[index] != "+":
        if words[index] == "(":
            end = words.index(")", index)
            pins.append(" ".join(words[index + 1:end]))
            index = end + 1
        else:
            index += 1

    # routing elements, one for each NEW
    elements = []
    current = None
    while index < len(words):
        word = words[index]
        if word == "+":
            keyword = words[index + 1] if index + 1 < len(words) else ""
            if keyword in SHAPE_KEYS and current is not None:
                current.append(keyword)
                index += 2
            elif keyword in ROUTE_KEYS:
                current = [keyword]
                elements.append(current)
                index += 2
            else:
                current = None
                index += 1
            continue
        if word == "NEW" and current is not None:
            current = [current[0]]
            elements.append(current)
        elif current is not None:
            current.append(word)
        index += 1

    for element in elements:
        status, layer, rest = element[0], element[1], element[2:]

        # special wires carry a width, and a shape such as STRIPE
        if rest and rest[0].isdigit():
            layer = "%s/%s" % (layer, rest[0])
            rest = rest[1:]

        previous = None
        after_via = False
        position = 0
        while position < len(rest):
            word = rest[position]
            if word == "(":
                spot, extension, position = point(rest, position, previous)
                if after_via:
                    raise DefError("net %s: a point after a via in one element is not read" % name)
                if previous is not None:
                    shapes[("wire", status, layer, tuple(sorted((previous, spot))), extension)] += 1
                    lengths[layer] += abs(spot[0] - previous[0]) + abs(spot[1] - previous[1])
                previous = spot
            elif word == "RECT":
                if previous is None or rest[position + 1] != "(" or rest[position + 6] != ")":
                    raise DefError("net %s: bad RECT" % name)
                box = tuple(int(value) for value in rest[position + 2:position + 6])
                shapes[("rect", status, layer, previous, box)] += 1
                position += 7
            elif word == "VIRTUAL":
                spot, _, position = point(rest, position + 1, previous)
                shapes[("virtual", status, layer, previous, spot)] += 1
                previous = spot
            elif word in SHAPE_KEYS or word == "TAPERRULE":
                layer = "%s %s" % (layer, rest[position + 1])
                position += 2
            elif word == "TAPER":
                position += 1
            elif VIA_NAME.fullmatch(word) and previous is not None:
                shapes[("via", status, layer, previous, word)] += 1
                after_via = True
                position += 1
            else:
                raise DefError("net %s: unread word %r" % (name, word))
    return sorted(pins), shapes, dict(lengths)


def read_nets(path):
    nets = {}
    for section in ("SPECIALNETS", "NETS"):
        try:
            for words in statements(path, section):
                if len(words) < 2:
                    raise DefError("%s: a net with no name" % path)
                nets[words[1]] = (section, *wiring(words, words[1]))
        except (ValueError, IndexError) as error:
            raise DefError("%s: %s unread (%s)" % (path, section, error))
    return nets

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def describe(lengths, units):
    if not lengths:
        return "no wire"
    return ", ".join("%s %.3f" % (layer, lengths[layer] / units) for layer in sorted(lengths)) + " um"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="DEF before the change")
    parser.add_argument("after", help="DEF after the change")
    parser.add_argument("--units", type=float, default=1000.0, help="database units per micron")
    parser.add_argument("--listed", help="net names, one a line, that the change meant to reroute")
    options = parser.parse_args()

    try:
        before = read_nets(options.before)
        after = read_nets(options.after)
        listed = None
        if options.listed:
            with open(options.listed) as handle:
                listed = {line.strip() for line in handle if line.strip()}
    except OSError as error:
        print("def_wire_diff: %s: %s" % (error.filename, error.strerror), file=sys.stderr)
        return 2
    except DefError as error:
        print("def_wire_diff: %s" % error, file=sys.stderr)
        return 2

    # A net whose connections change but whose shapes stay, such as a supply
    # net that gains a cell's pin, is printed but not counted as rerouted.
    differing = []
    for name in sorted(set(before) | set(after)):
        old = before.get(name)
        new = after.get(name)
        if old is None:
            differing.append((name, "added", None, new))
        elif new is None:
            differing.append((name, "removed", old, None))
        elif old[2] != new[2]:
            differing.append((name, "pins and wire" if old[1] != new[1] else "wire only", old, new))
        elif old[1] != new[1]:
            differing.append((name, "pins only", old, new))

    rerouted = [name for name, kind, _, _ in differing if kind != "pins only"]
    print("nets before %d, after %d, rerouted %d" % (len(before), len(after), len(rerouted)))
    for name, kind, old, new in differing:
        mark = ""
        if listed is not None:
            mark = "listed" if name.replace("\\", "") in listed else "not listed"
        print("%-34s %-13s %-11s %s" % (name, kind, (new or old)[0], mark))
        if old is not None:
            print("    before  %s, %d shapes" % (describe(old[3], options.units), sum(old[2].values())))
        if new is not None:
            print("    after   %s, %d shapes" % (describe(new[3], options.units), sum(new[2].values())))
    if listed is not None:
        for name in sorted(listed - {name.replace("\\", "") for name in rerouted}):
            print("%-34s listed, wiring unchanged" % name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
