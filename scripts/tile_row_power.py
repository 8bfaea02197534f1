#!/usr/bin/env python3
# ============================================================================
# tile_row_power.py    Workload power of every tile row
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROWS = 8


def row_config(root, row, design, config):
    folder = os.path.join(root, f"row{row}")
    os.makedirs(folder, exist_ok=True)

    description = json.load(open(design))
    description["bench"]["instance"] = f"dut.u_tile{row}"
    row_design = os.path.join(folder, os.path.basename(design))
    with open(row_design, "w") as handle:
        json.dump(description, handle, indent=2)

    # The row's configuration differs from the level's in its design line only.
    text = open(config).read()
    line = f'design  = "{design}"'
    if text.count(line) != 1:
        raise ValueError(f"{config}: no single line {line}")
    row_toml = os.path.join(folder, os.path.basename(config))
    with open(row_toml, "w") as handle:
        handle.write(text.replace(line, f'design  = "{row_design}"'))
    return folder, row_toml


def run_row(root, row, design, config, checks, reuse):
    folder, row_toml = row_config(root, row, design, config)
    out = os.path.join(folder, "so")
    returncode = 0
    if not reuse:
        with open(os.path.join(folder, "run.log"), "w") as log:
            returncode = subprocess.run(["signoff", "run", row_toml, "--only", checks, "--out", out],
                                        stdout=log, stderr=subprocess.STDOUT).returncode
    report_path = os.path.join(out, "report.json")
    if not os.path.exists(report_path):
        return row, None, f"no report (exit {returncode})"
    report = json.load(open(report_path))
    ran = report.get("checks", {})
    failed = [name for name in checks.split(",") if ran.get(name, {}).get("status") != "pass"]
    figures = report.get("figures", {})
    if failed or returncode != 0:
        return row, figures, f"failed: {', '.join(failed) or 'exit ' + str(returncode)}"
    return row, figures, None


def main():
    parser = argparse.ArgumentParser(description="Runs the tile's power and IR checks once for each tile row.")
    parser.add_argument("--design", default="designs/ssr_tile.json")
    parser.add_argument("--config", default="signoff/ssr_tile.toml")
    parser.add_argument("--out", required=True)
    parser.add_argument("--checks", default="power,ir")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="read the reports of an earlier run")
    parser.add_argument("--against", help="a top configuration whose macro_mw.ssr_tile must cover every row")
    arguments = parser.parse_args()

    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda row: run_row(arguments.out, row, arguments.design, arguments.config,
                                                    arguments.checks, arguments.reuse), range(ROWS)))

    errors = 0
    rows = []
    print(f"{'row':<6}{'power_mw':>10}{'ir_drop_pct':>13}")
    for row, figures, error in sorted(results, key=lambda result: result[0]):
        power = (figures or {}).get("power_mw")
        drop = (figures or {}).get("ir_drop_pct")
        needs_drop = "ir" in arguments.checks.split(",")
        if error is None and (power is None or (needs_drop and drop is None)):
            error = "a figure is missing from the report"
        if error:
            errors += 1
            print(f"FAIL  u_tile{row}: {error}")
            continue
        rows.append((row, power, drop))
        print(f"{'u_tile' + str(row):<6}{power:>10.3f}{drop if drop is not None else float('nan'):>13.3f}")

    with open(os.path.join(arguments.out, "rows.tsv"), "w") as table:
        table.write("row\tpower_mw\tir_drop_pct\n")
        for row, power, drop in rows:
            table.write(f"{row}\t{power:.4f}\t{'' if drop is None else f'{drop:.4f}'}\n")
    if errors or len(rows) != ROWS:
        print(f"tile rows: FAIL ({errors} of {ROWS} failed)")
        return 1
    highest = max(rows, key=lambda entry: entry[1])
    if arguments.against:
        found = re.findall(r"^macro_mw\.ssr_tile\s*=\s*([0-9.]+)\s*$", open(arguments.against).read(), re.M)
        if len(found) != 1:
            print(f"tile rows: FAIL, {arguments.against} has no single macro_mw.ssr_tile")
            return 1
        if float(found[0]) < highest[1] - 0.0005:
            print(f"tile rows: FAIL, {arguments.against} counts {found[0]} mW a tile, "
                  f"below u_tile{highest[0]} at {highest[1]:.3f} mW")
            return 1
    print(f"tile rows: PASS, highest u_tile{highest[0]} at {highest[1]:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
