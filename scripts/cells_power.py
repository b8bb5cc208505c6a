#!/usr/bin/env python3
# ==================================================================
# cells_power.py : cells' power of a sign-off run against a target
# ==================================================================

import json
import math
import re
import sys
from pathlib import Path

MEMORIES = ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64", "fakeregfile_32x46")
STANDARD = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
TOLERANCE_MW = 0.01


def miss(message):
    print(f"MISS  {message}")
    sys.exit(1)


def read(path):
    try:
        return path.read_text()
    except OSError as error:
        miss(f"cannot read {path}: {error}")


def main():
    if len(sys.argv) != 3:
        miss("usage: cells_power.py RUN_FOLDER TARGET_MW")
    run = Path(sys.argv[1])
    try:
        target = float(sys.argv[2])
    except ValueError:
        miss(f"target {sys.argv[2]} is not a number of mW")

    # Sign-off's figures
    report_path = run / "report.json"
    try:
        report = json.loads(read(report_path))
        figures = report["figures"]
    except (ValueError, KeyError, TypeError):
        miss(f"{report_path} holds no figures")
    for name in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(name), (int, float)) or not math.isfinite(figures[name]):
            miss(f"{report_path} has no figure {name}")
    status = report.get("checks", {}).get("power", {}).get("status")
    if status != "pass":
        miss(f"sign-off's power check in {run} did not pass ({status})")
    power = figures["power_mw"]
    macros = figures["macro_power_mw"]

    # The memories' rows hold their views alone, without power.macro_mw,
    # so the cells are the other rows and not power_mw less those rows.
    table_path = run / "power" / "instances.tsv"
    lines = read(table_path).splitlines()
    if not lines:
        miss(f"{table_path} is empty")
    header = lines[0].split("\t")
    for column in ("instance", "cell", "total_w"):
        if column not in header:
            miss(f"{table_path} has no column {column}")
    cell_column = header.index("cell")
    total_column = header.index("total_w")
    cells = 0.0
    cell_rows = 0
    memory_rows = 0
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            miss(f"{table_path} line {number} has {len(fields)} fields, the header {len(header)}")
        try:
            total = 1e3 * float(fields[total_column])
            if not math.isfinite(total):
                raise ValueError
        except ValueError:
            miss(f"{table_path} line {number}: total_w '{fields[total_column]}' is not a number")
        cell = fields[cell_column]
        if cell in MEMORIES:
            memory_rows += 1
        elif STANDARD.match(cell):
            cells += total
            cell_rows += 1
        else:
            miss(f"{table_path} line {number}: cell {cell} is neither a standard cell nor a memory")
    if not cell_rows or not memory_rows:
        miss(f"{table_path} holds {cell_rows} cell rows and {memory_rows} memory rows")

    print(f"cells power: {cells:.2f} mW, power_mw {power:.2f}, macro_power_mw {macros:.2f}, "
          f"target at most {target:.2f} mW")

    difference = cells - (power - macros)
    if abs(difference) > TOLERANCE_MW:
        miss(f"the {cell_rows:,} cell rows sum to {cells:.3f} mW, power_mw less macro_power_mw "
             f"is {power - macros:.3f} mW ({difference:+.3f} mW)")
    print(f"pass  the {cell_rows:,} cell rows equal power_mw less macro_power_mw within "
          f"{TOLERANCE_MW} mW ({difference:+.4f} mW), {memory_rows} memory rows left out")

    if cells > target:
        miss(f"cells power {cells:.2f} mW is above the target of {target:.2f} mW by {cells - target:.2f} mW")
    print(f"pass  cells power {cells:.2f} mW is at most {target:.2f} mW, {target - cells:.2f} mW to spare")


if __name__ == "__main__":
    main()
