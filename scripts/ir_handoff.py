#!/usr/bin/env python3
# ============================================================================
# ir_handoff.py    IR map of one rail with its sign-off figures
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print(f"FAIL ir_handoff: {message}")
    sys.exit(1)


def find(pattern, text, what):
    match = re.search(pattern, text, re.M)
    if not match:
        fail(f"no {what} found")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="out folder of the level's sign-off run")
    parser.add_argument("--net", required=True)
    parser.add_argument("--ground", action="store_true", help="the rail is a ground net")
    parser.add_argument("--joins", help="net of the parent that the rail's pins join")
    parser.add_argument("--gds", required=True, help="delivered GDS of the level")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Sign-off figures
    stem = os.path.join(args.signoff, "ir", args.net)
    try:
        report_text = open(os.path.join(args.signoff, "report.json"), "rb").read()
        report = json.loads(report_text)
        script = open(stem + ".tcl").read()
        log = open(stem + ".log").read()
    except (OSError, ValueError) as error:
        fail(str(error))
    checks = report.get("checks", {})

    # The run must have judged the GDS that is delivered.
    read = [digest for path, digest in report.get("inputs", {}).items()
            if path.endswith(f"/{report.get('top')}/final.gds")]
    delivered = hashlib.sha256()
    try:
        with open(args.gds, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                delivered.update(block)
    except OSError as error:
        fail(str(error))
    if read != [delivered.hexdigest()]:
        fail(f"the sign-off run in {args.signoff} did not read {args.gds}")

    items = {item["name"]: item for item in checks.get("ir", {}).get("items", [])}
    if "drop/" + args.net not in items:
        fail(f"the ir check of {args.signoff} has no item drop/{args.net}")
    item = items["drop/" + args.net]
    drop = find(r"^([\d.]+) % \(at most [\d.]+\), [\d.]+ mV at (\S+) \(([\d.]+), ([\d.]+)\)", item["text"],
                f"drop in '{item['text']}'")
    percent = float(drop.group(1))
    volts = float(find(r'^set ::so::volts "([\d.]+)"', script, f"supply in {stem}.tcl").group(1))
    watts = float(find(r"^Total power\s*:\s*(\S+) W", log, f"total power in {stem}.log").group(1))
    totals = [entry["text"] for entry in checks.get("power", {}).get("items", []) if entry["name"] == "total"]
    workload = re.match(r"^[\d.]+ mW on the run (\S+), mode (\S+), corner (\S+)", totals[0] if totals else "")
    if not workload:
        fail(f"the power check of {args.signoff} names no run, mode and corner")
    try:
        width = report["figures"]["die_width_um"]
        height = report["figures"]["die_height_um"]
    except KeyError as error:
        fail(f"report.json has no figure {error}")

    # Map of the pin voltages
    drawn = args.out + ".map.png"
    result = subprocess.run([sys.executable, os.path.join(HERE, "ir_map.py"), "--csv", stem + ".voltage.csv",
                             "--net", args.net, "--nominal", "0" if args.ground else str(volts),
                             "--supply", str(volts), "--die", str(width), str(height), "--out", drawn],
                            capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        fail(f"ir_map.py: {result.stderr.strip()[-300:]}")
    mapped = float(find(r"worst ([\d.]+) mV", result.stdout, "worst drop in the output of ir_map.py").group(1))

    # The map takes its colour scale from the pin voltages, and the check may
    # find its worst node between pins, so the two must agree within 2%.
    checked = percent * volts * 10.0
    if abs(mapped - checked) > 0.02 * checked:
        os.remove(drawn)
        fail(f"the map's worst {mapped:.3f} mV and the check's {checked:.3f} mV differ by more than 2%")

    report_digest = hashlib.sha256(report_text).hexdigest()[:12]
    lines = [f"{report['name']} {args.net}: sign-off worst {checked:.2f} mV ({percent:.3f}% of {volts:g} V) "
             f"at {drop.group(2)} ({drop.group(3)}, {drop.group(4)} um), ir check {checks['ir']['status']}",
             f"computed at {watts * 1000:.2f} mW on {args.net}, power of the run {workload.group(1)} "
             f"(mode {workload.group(2)}, corner {workload.group(3)})",
             f"sign-off run {args.signoff}, SIGNOFF {report['verdict']}, report.json sha256 {report_digest}"]
    if args.joins:
        lines.append(f"the parent joins this rail's pins to {args.joins}")
    result = subprocess.run(["convert", drawn, "-background", "white", "-fill", "black", "-font", "DejaVu-Sans",
                             "-pointsize", "15", "label:" + "\n".join(lines), "-gravity", "west", "-append",
                             "-colors", "128", "PNG8:" + args.out + ".new"], capture_output=True, text=True)
    os.remove(drawn)
    if result.returncode != 0:
        fail(f"convert: {result.stderr.strip()[-300:]}")
    os.replace(args.out + ".new", args.out)
    print(f"ir_handoff: {args.out}, {args.net} {checked:.2f} mV at {watts * 1000:.2f} mW")


if __name__ == "__main__":
    main()
