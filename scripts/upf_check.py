#!/usr/bin/env python3
# ============================================================================
# upf_check.py    Design objects of a UPF against its netlist
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

# Each command the hand-off UPF may hold, with the kind of its first word and
# of each option. "create" makes a UPF object, "upf" must name one made
# before, and module, instances, signal and cells must be found in the
# netlist. A command or option that is not listed fails the check, since its
# objects could not be judged.
COMMANDS = {
    "upf_version":           ("value", {}),
    "set_design_top":        ("module", {}),
    "create_power_domain":   ("create", {"-include_scope": "flag", "-elements": "instances"}),
    "create_supply_port":    ("create", {"-domain": "upf", "-direction": "value"}),
    "create_supply_net":     ("create", {"-domain": "upf", "-reuse": "flag"}),
    "connect_supply_net":    ("upf", {"-ports": "upf"}),
    "set_domain_supply_net": ("upf", {"-primary_power_net": "upf", "-primary_ground_net": "upf"}),
    "add_port_state":        ("upf", {"-state": "value"}),
    "create_pst":            ("create", {"-supplies": "upf"}),
    "add_pst_state":         ("value", {"-pst": "upf", "-state": "value"}),
    "set_isolation":         ("create", {"-domain": "upf", "-elements": "instances", "-applies_to": "value",
                                         "-isolation_power_net": "upf", "-isolation_ground_net": "upf",
                                         "-clamp_value": "value", "-isolation_signal": "signal",
                                         "-isolation_sense": "value", "-location": "value"}),
    "use_interface_cell":    ("value", {"-strategy": "upf", "-domain": "upf", "-lib_cells": "cells"}),
}


class UpfError(Exception):
    pass


def words(line):
    # Braces and quotes group, and nothing is substituted. A bare word that
    # Tcl would substitute is refused rather than read differently.
    found = []
    index = 0
    while index < len(line):
        if line[index].isspace():
            index += 1
        elif line[index] == "{":
            depth = 1
            end = index + 1
            while end < len(line) and depth:
                depth += {"{": 1, "}": -1}.get(line[end], 0)
                end += 1
            if depth:
                raise UpfError(f"unbalanced brace in: {line}")
            found.append(line[index + 1:end - 1])
            index = end
        elif line[index] == '"':
            end = line.find('"', index + 1)
            if end < 0:
                raise UpfError(f"unclosed quote in: {line}")
            found.append(line[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(line) and not line[end].isspace():
                end += 1
            word = line[index:end]
            if re.search(r"[$\[\];\\]", word):
                raise UpfError(f"word {word} would be substituted by Tcl: brace it")
            found.append(word)
            index = end
    return found


def commands(text):
    text = re.sub(r"\\\n", " ", text)
    for line in text.split("\n"):
        line = line.strip()
        if line and not line.startswith("#"):
            yield words(line)


def parse(command):
    # (kind, value) for the first word and for every option of one command
    name = command[0]
    if name not in COMMANDS:
        raise UpfError(f"command {name} is not known to this check")
    first, options = COMMANDS[name]
    found = []
    index = 1
    if index < len(command) and not command[index].startswith("-"):
        found.append((first, command[index]))
        index += 1
    while index < len(command):
        option = command[index]
        if option not in options:
            raise UpfError(f"option {option} of {name} is not known to this check")
        if options[option] == "flag":
            index += 1
            continue
        if index + 1 >= len(command):
            raise UpfError(f"option {option} of {name} has no value")
        found.append((options[option], command[index + 1]))
        index += 2
    return found

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def declared_nets(path, module):
    text = netlist.strip_comments(open(path).read())
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, re.S)
    nets = set()
    body = match.group(1)
    for statement in netlist.statements(body[body.find(";") + 1:]):
        keyword = statement.split(None, 1)[0] if statement else ""
        if keyword in ("input", "output", "inout", "wire"):
            declared = re.sub(r"\[[^\]]*\]", " ", statement[len(keyword):])
            nets.update(name.strip().lstrip("\\") for name in declared.split(",") if name.strip())
    return nets


class Design:
    def __init__(self, path, top):
        modules = netlist.read(path)
        self.modules = set(modules)
        self.top = netlist.pick_top(modules, top)
        self.instances = {inst.name.lstrip("\\"): inst for inst in self.top.instances}
        self.masters = {inst.master for inst in self.top.instances}
        self.nets = declared_nets(path, self.top.name)

    def signal(self, name):
        if name in self.nets or re.sub(r"\[\d+\]$", "", name) in self.nets:
            return "net"
        instance, _, pin = name.rpartition("/")
        if instance in self.instances and self.instances[instance].pins.get(pin):
            return "pin"
        return None

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("upf")
    parser.add_argument("netlist")
    args = parser.parse_args()
    label = f"upf {os.path.basename(args.upf)}"

    try:
        parsed = [(command[0], parse(command)) for command in commands(open(args.upf).read())]
    except (OSError, UpfError) as error:
        netlist.fail(f"{label}: {error}")
    tops = [value for _, found in parsed for kind, value in found if kind == "module"]
    if len(tops) != 1:
        netlist.fail(f"{label}: {len(tops)} set_design_top commands, expected one")
    try:
        design = Design(args.netlist, tops[0])
    except netlist.NetlistError as error:
        netlist.fail(f"{label}: {error}")

    created = set()
    counts = {"module": 0, "instances": 0, "signal": 0, "cells": 0}
    missing = []
    for name, found in parsed:
        for kind, value in found:
            if kind == "create":
                created.add(value)
            elif kind == "upf":
                missing += [f"{name}: {item} is not made by the UPF" for item in value.split() if item not in created]
            elif kind == "module":
                counts[kind] += 1
            elif kind == "instances":
                for item in value.split():
                    counts[kind] += 1
                    if item not in design.instances:
                        missing.append(f"{name}: instance {item} is not in {design.top.name}")
            elif kind == "signal":
                counts[kind] += 1
                if not design.signal(value):
                    missing.append(f"{name}: signal {value} is neither a net nor a connected "
                                   f"instance pin of {design.top.name}")
            elif kind == "cells":
                for item in value.split():
                    counts[kind] += 1
                    if item not in design.masters:
                        missing.append(f"{name}: cell {item} is not used in {design.top.name}")

    for line in missing:
        print(f"  {line}")
    if missing:
        netlist.fail(f"{label}: objects not found in {os.path.basename(args.netlist)}: {len(missing)}")
    print(f"CHECK PASS {label}: every object found in {os.path.basename(args.netlist)} "
          f"(module {counts['module']}, instances {counts['instances']}, signals {counts['signal']}, "
          f"cells {counts['cells']})")


if __name__ == "__main__":
    main()
