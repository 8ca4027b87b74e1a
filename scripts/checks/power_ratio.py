#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def cell_power(path, run):
    if not Path(path).is_file():
        sys.exit(f"FAIL: no power report {path}")
    text = Path(path).read_text()
    found = re.findall(rf"^FIGURE power_cells_mw_{run} ([\d.eE+-]+)$", text, re.M)
    if len(found) != 1:
        sys.exit(f"FAIL: {path} gives no standard-cell power for the {run} run")
    notes = re.findall(r"^note: .*$", text, re.M)
    return float(found[0]), notes


parser = argparse.ArgumentParser(description="idle against full-load standard-cell power")
parser.add_argument("--limit", type=float, required=True, help="highest ratio in percent")
parser.add_argument("workload")
parser.add_argument("idle")
arguments = parser.parse_args()

full, notes = cell_power(arguments.workload, "workload")
idle, _ = cell_power(arguments.idle, "idle")
if full <= 0:
    sys.exit(f"FAIL: full-load power of {full} mW")
ratio = 100.0 * idle / full
print(f"FIGURE power_idle_pct {ratio:.2f}")
print(f"standard cells: idle {idle:.3f} mW, full load {full:.3f} mW, macros left out")
for note in sorted(set(notes)):
    print(note)
if ratio > arguments.limit:
    sys.exit(f"FAIL: idle power is {ratio:.2f}% of full load, over the limit of {arguments.limit:g}%")
print(f"pass: idle power within {arguments.limit:g}% of full load")
