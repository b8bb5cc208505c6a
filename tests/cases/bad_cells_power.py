#!/usr/bin/env python3
# ==================================================================
# bad_cells_power.py : power run copy with the cells raised
# ==================================================================

# Usage: bad_cells_power.py RUN_FOLDER OUT_FOLDER TARGET_MW
#
# Every standard cell row of power/instances.tsv is scaled so that the
# cells draw 1 mW more than the target (or than they do, if that is
# more), and report.json's power_mw rises by the same amount. The two
# files stay consistent, so the check can fail on the target alone.

import json
import re
import sys
from pathlib import Path

STANDARD = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
POWER_COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")
MARGIN_MW = 1.0

run, out, target = Path(sys.argv[1]), Path(sys.argv[2]), float(sys.argv[3])

lines = (run / "power" / "instances.tsv").read_text().splitlines()
header = lines[0].split("\t")
columns = [header.index(name) for name in POWER_COLUMNS]
total_column = header.index("total_w")
cell_column = header.index("cell")

rows = [line.split("\t") for line in lines[1:]]
cells = sum(1e3 * float(row[total_column]) for row in rows if STANDARD.match(row[cell_column]))
raised = max(cells, target) + MARGIN_MW
scale = raised / cells

# Scale the cell rows
for row in rows:
    if STANDARD.match(row[cell_column]):
        for column in columns:
            row[column] = repr(float(row[column]) * scale)

(out / "power").mkdir(parents=True, exist_ok=True)
(out / "power" / "instances.tsv").write_text("\n".join(["\t".join(header)] + ["\t".join(row) for row in rows]) + "\n")

# Raise the block's figure with them
report = json.loads((run / "report.json").read_text())
before = report["figures"]["power_mw"]
report["figures"]["power_mw"] = before + raised - cells
(out / "report.json").write_text(json.dumps(report, indent=1) + "\n")

print(f"bad_cells_power: cells raised from {cells:.2f} to {raised:.2f} mW, power_mw from "
      f"{before:.2f} to {report['figures']['power_mw']:.2f} mW, written to {out}")
