#!/usr/bin/env python3
# ============================================================================
# power_sources.py    IR feed points under the top's bumps
# ============================================================================

import argparse
import re
import sys

PAD_UM = 16.0
POINTS_PER_PAD = 5

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_bumps(path):
    bumps = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if len(words) == 4:
                bumps.append((words[0], words[1], float(words[2]), float(words[3])))
    return bumps


def read_straps(path, layer):
    """Centre x, y span and net of every strap on layer in the DEF's special nets."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    straps = []
    for block in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)", block)
        if not head:
            continue
        net = head.group(1)
        pattern = (r"(?:ROUTED|NEW)\s+%s\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+"
                   r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)") % layer
        for width, x0, y0, x1, y1 in re.findall(pattern, block):
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            if x0 != x1:
                continue
            straps.append((net, x0 / units, min(y0, y1) / units, max(y0, y1) / units, int(width) / units))
    return straps

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bumps", required=True, help="bump list written by the grid stage")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with the grid")
    parser.add_argument("--layer", default="M9")
    options = parser.parse_args()

    straps = read_straps(options.def_file, options.layer)
    sources = {}
    for name, net, x, y in read_bumps(options.bumps):
        under = [strap for strap in straps
                 if strap[0] == net and abs(strap[1] - x) <= PAD_UM / 2 and strap[2] <= y <= strap[3]]
        if not under:
            sys.exit("power_sources: no %s strap of %s under bump %s" % (options.layer, net, name))
        for strap in under:
            step = PAD_UM / POINTS_PER_PAD
            for index in range(POINTS_PER_PAD):
                point_y = y - PAD_UM / 2 + (index + 0.5) * step
                if strap[2] <= point_y <= strap[3]:
                    sources.setdefault(net, []).append((strap[1], point_y))

    for net in sorted(sources):
        points = ", ".join('["%s", %.3f, %.3f]' % (options.layer, x, y) for x, y in sources[net])
        print("sources.%s = [%s]" % (net, points))


if __name__ == "__main__":
    main()
