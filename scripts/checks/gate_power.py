#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LEVELS = {"block": "", "tile": "tile_", "top": "top_"}


def run_power(folder, run):
    """standard-cell power of the block, a tile (the mean of all) and the top alone in one run"""
    path = Path(folder) / f"{run}.power.log"
    if not path.is_file():
        sys.exit(f"FAIL: no power report {path}")
    text = path.read_text()
    power = {}
    for level, prefix in LEVELS.items():
        found = re.findall(rf"^FIGURE power_{prefix}cells_mw_{run} ([\d.eE+-]+)$", text, re.M)
        if len(found) != 1:
            sys.exit(f"FAIL: {path} gives no power_{prefix}cells_mw_{run}")
        power[level] = float(found[0])
    return power


parser = argparse.ArgumentParser(description="idle power of netlists with clock gates held open in every tile")
parser.add_argument("--limit", type=float, required=True, help="highest idle share of the block in percent")
parser.add_argument("--tiles", type=int, required=True)
parser.add_argument("variants", nargs="+", help="NAME=FOLDER, the unmutated netlists first")
arguments = parser.parse_args()

rows = []
for variant in arguments.variants:
    name, _, folder = variant.partition("=")
    rows.append((name, run_power(folder, "workload"), run_power(folder, "idle")))

# A mutant in one lane's tile leaves the other tiles as they are, so the block gains one tile's rise.
_, reference_full, reference_idle = rows[0]
print("standard cells, macros left out (mW); a tile is the mean of the block's tiles")
print(f"{'variant':<12} {'level':<10} {'full load':>10} {'idle':>9} {'idle %':>7}")
for name, full, idle in rows:
    for level in LEVELS:
        print(f"{name:<12} {level:<10} {full[level]:10.3f} {idle[level]:9.3f} {100 * idle[level] / full[level]:7.2f}")
    if name != rows[0][0]:
        lane_full = reference_full["block"] + full["tile"] - reference_full["tile"]
        lane_idle = reference_idle["block"] + idle["tile"] - reference_idle["tile"]
        full["lane"], idle["lane"] = lane_full, lane_idle
        print(f"{name:<12} {'one lane':<10} {lane_full:10.3f} {lane_idle:9.3f} {100 * lane_idle / lane_full:7.2f}")

for name, full, idle in rows:
    label = name.replace("-", "_")
    for level in [level for level in ("block", "tile", "top", "lane") if level in idle]:
        suffix = "" if level == "block" else f"_{level}"
        print(f"FIGURE gate_power_idle_mw{suffix}_{label} {idle[level]:.4f}")
        print(f"FIGURE gate_power_idle_pct{suffix}_{label} {100 * idle[level] / full[level]:.2f}")
print(f"note: each mutated variant holds its gates open in all {arguments.tiles} tiles; the one-lane rows add one tile's "
      "rise to the unmutated block")
for name, full, idle in rows:
    for level in ("block", "lane"):
        if level in idle and 100 * idle[level] / full[level] > arguments.limit:
            print(f"note: {name} ({level}) idles at {100 * idle[level] / full[level]:.2f}% of full load, over the "
                  f"limit of {arguments.limit:g}%")
