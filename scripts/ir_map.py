#!/usr/bin/env python3
# ============================================================================
# ir_map.py    Static IR drop map of one rail
# ============================================================================

import argparse
import csv
import subprocess
import sys

import numpy

# ----------------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------------

# Blue for no drop through green and yellow to red for the worst.
STOPS = numpy.array([[0.0, 40, 60, 200], [0.33, 40, 200, 120], [0.66, 240, 220, 40], [1.0, 220, 40, 30]])


def colour(share):
    return numpy.stack([numpy.interp(share, STOPS[:, 0], STOPS[:, channel]) for channel in (1, 2, 3)], axis=-1)

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", required=True, help="NET.voltage.csv of the IR check")
    parser.add_argument("--net", required=True)
    parser.add_argument("--nominal", type=float, required=True, help="rail voltage in V, 0 for a ground net")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in V that the drop is a share of")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    options = parser.parse_args()

    xs, ys, drops = [], [], []
    with open(options.csv) as handle:
        for row in csv.DictReader(handle):
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(abs(float(row["Voltage"]) - options.nominal) * 1000.0)
    if not drops:
        sys.exit("ir_map: no points in %s" % options.csv)

    width = options.width
    height = max(1, int(round(width * options.die[1] / options.die[0])))
    scale = width / options.die[0]
    worst = numpy.zeros((height, width))
    seen = numpy.zeros((height, width), dtype=bool)
    columns = numpy.clip((numpy.array(xs) * scale).astype(int), 0, width - 1)
    rows = numpy.clip(height - 1 - (numpy.array(ys) * scale).astype(int), 0, height - 1)
    numpy.maximum.at(worst, (rows, columns), numpy.array(drops))
    seen[rows, columns] = True

    # Each pixel without a point takes the worst of its neighbours within a
    # few pixels. A rail that is fed only at block pins, such as VDD_SPLAT
    # with one point for each tile, is grown further so that its pins show.
    for _ in range(4 if len(drops) > 100 else 30):
        grown = worst.copy()
        grown_seen = seen.copy()
        for shift_row, shift_column in ((1, 0), (-1, 0), (0, 1), (0, -1)):
            moved = numpy.roll(numpy.roll(worst, shift_row, axis=0), shift_column, axis=1)
            moved_seen = numpy.roll(numpy.roll(seen, shift_row, axis=0), shift_column, axis=1)
            take = ~seen & moved_seen
            grown[take] = numpy.maximum(grown[take], moved[take])
            grown_seen |= take
        worst, seen = grown, grown_seen

    peak = max(drops)
    image = numpy.full((height, width, 3), 24.0)
    image[seen] = colour(worst[seen] / peak if peak > 0 else worst[seen])
    header = "P6 %d %d 255\n" % (width, height)
    ppm = header.encode() + image.astype(numpy.uint8).tobytes()

    # ImageMagick adds the caption and writes the PNG.
    caption = "%s static IR drop, worst %.2f mV (%.2f%%), blue 0 to red worst" % (
        options.net, peak, peak / (options.supply * 10.0))
    subprocess.run(["convert", "ppm:-", "-background", "white", "-fill", "black", "-font", "DejaVu-Sans", "-pointsize", "18",
                    "label:" + caption, "-gravity", "center", "-append", "-colors", "128", "PNG8:" + options.out],
                   input=ppm, check=True)
    print("ir_map: %s, %d points, worst %.3f mV" % (options.out, len(drops), peak))


if __name__ == "__main__":
    main()
