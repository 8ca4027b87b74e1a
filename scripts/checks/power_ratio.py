#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LEVELS = {"block": "", "tile": "tile_", "top": "top_"}


def level_power(path, run):
    """standard-cell and clock network power of each level that the report gives, and the faults found"""
    if not Path(path).is_file():
        sys.exit(f"FAIL: no power report {path}")
    text = Path(path).read_text()
    power = {}
    faults = []
    for level, prefix in LEVELS.items():
        values = []
        for part in ("cells", "clock"):
            name = f"power_{prefix}{part}_mw_{run}"
            found = re.findall(rf"^FIGURE {name} ([\d.eE+-]+)$", text, re.M)
            if len(found) != 1:
                faults.append(f"{path} gives no {name}")
                break
            values.append(float(found[0]))
        else:
            cells, clock = values
            if cells <= 0 or not 0 <= clock <= cells:
                faults.append(f"{path} gives the {level} {cells} mW with a clock network of {clock} mW")
            else:
                power[level] = (cells, clock)
    if "block" in power and "tile" in power and "top" in power:
        parts = power["top"][0] + power["tile"][0]
        if parts > power["block"][0] * 1.0001:
            faults.append(f"{path} gives the top and one tile {parts} mW, more than the block's {power['block'][0]} mW")
    notes = re.findall(r"^note: .*$", text, re.M)
    return power, faults, notes


parser = argparse.ArgumentParser(description="idle against full-load standard-cell power")
parser.add_argument("--limit", type=float, required=True, help="highest ratio of the block in percent")
parser.add_argument("workload")
parser.add_argument("idle")
arguments = parser.parse_args()

full, faults, notes = level_power(arguments.workload, "workload")
idle, idle_faults, _ = level_power(arguments.idle, "idle")
faults += idle_faults

print("standard cells, macros left out (mW)")
print(f"{'':6} {'full load':>10} {'clock':>8} {'idle':>10} {'clock':>8} {'idle %':>7}")
ratios = {}
for level in LEVELS:
    if level in full and level in idle:
        ratios[level] = 100.0 * idle[level][0] / full[level][0]
        print(f"{level:6} {full[level][0]:10.3f} {full[level][1]:8.3f} {idle[level][0]:10.3f} {idle[level][1]:8.3f} "
              f"{ratios[level]:7.2f}")
for level, ratio in ratios.items():
    print(f"FIGURE power_idle_pct{'' if level == 'block' else '_' + level} {ratio:.2f}")
for note in sorted(set(notes)):
    print(note)

for fault in faults:
    print(f"FAIL: {fault}")
if "block" in ratios and ratios["block"] > arguments.limit:
    print(f"FAIL: idle power of the block is {ratios['block']:.2f}% of full load, over the limit of {arguments.limit:g}%")
    faults.append("over the limit")
if faults:
    sys.exit(1)
print(f"pass: idle power of the block within {arguments.limit:g}% of full load")
