#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"([-+\d.eE]+)"


def read_run(path, tile_pattern):
    """Group table of the whole block and the rows of its tile instances, in watts."""
    if not Path(path).is_file():
        sys.exit(f"FAIL: the power log {path} does not exist; run the power check first, or name its logs in "
                 "HANDOFF_POWER_LOGS (full load, then idle)")
    text = Path(path).read_text()
    groups = {}
    for name in GROUPS:
        found = re.findall(rf"^{name}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}", text, re.M)
        if len(found) != 1:
            sys.exit(f"FAIL: {path} holds {len(found)} '{name}' rows of report_power's group table, not one")
        groups[name] = [float(value) for value in found[0]]
    tiles = {}
    for row in re.findall(rf"^\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\S+)\s*$", text, re.M):
        if re.search(tile_pattern, row[4]):
            tiles[row[4]] = [float(value) for value in row[:4]]
    if not tiles:
        # the power check's own summary gives each tile's total alone
        for name, total in re.findall(r"^tile (\S+): ([\d.]+) mW", text, re.M):
            if re.search(tile_pattern, name):
                tiles[name] = [None, None, None, float(total) * 1e-3]
    if not tiles:
        sys.exit(f"FAIL: {path} has no power of a tile instance (an instance matching {tile_pattern}), neither as a "
                 "report_power -instances row nor as a 'tile NAME: TOTAL mW' line")
    return groups, tiles


def milliwatts(values):
    return [value * 1e3 for value in values]


parser = argparse.ArgumentParser(description="power figures of the block by level, from the power check's logs")
parser.add_argument("--tiles", type=int, required=True, help="tile instances in the block")
parser.add_argument("--tile-pattern", default=r"u_tile$")
parser.add_argument("--source", required=True, help="the run that wrote the logs")
parser.add_argument("--output", required=True)
parser.add_argument("logs", nargs="*", help="full-load log, then idle log")
arguments = parser.parse_args()

if len(arguments.logs) != 2:
    sys.exit(f"FAIL: HANDOFF_POWER_LOGS names {len(arguments.logs)} logs; it must name the full-load log, then "
             "the idle one")
rows = []
figures = {}
for run, path in zip(("full load", "idle"), arguments.logs):
    groups, tiles = read_run(path, arguments.tile_pattern)
    if len(tiles) != arguments.tiles:
        sys.exit(f"FAIL: {path} gives {len(tiles)} tile rows, not {arguments.tiles}")
    total = milliwatts(groups["Total"])
    tile_sum = [None if any(values[index] is None for values in tiles.values())
                else sum(values[index] for values in tiles.values()) * 1e3 for index in range(4)]
    top = [None if part is None else whole - part for whole, part in zip(total, tile_sum)]
    sram = milliwatts(groups["Macro"])
    for level, values in (("dfe_top, own cells and SRAMs", top), ("dfe_tile, all eight", tile_sum),
                          ("block", total)):
        internal, switching, leakage, whole = values
        dynamic = None if internal is None else internal + switching
        rows.append((run, level, dynamic, leakage, whole))
    rows.append((run, "of which SRAMs (estimate)", sram[0] + sram[1], sram[2], sram[3]))
    figures[run] = total[3] - sram[3]

width = max(len(row[1]) for row in rows)
lines = [f"dfe_top power on VDD, in mW, from {arguments.source}.",
         "The block has one supply, VDD with its return VSS, so every figure is that rail's.",
         "SRAM figures rest on the SRAM's typical-only model and are estimates.", ""]
lines.append(f"{'run':<10} {'level':<{width}} {'dynamic':>10} {'leakage':>10} {'total':>10}")
def cell(value, digits):
    return f"{'not given':>10}" if value is None else f"{value:10.{digits}f}"


for run, level, dynamic, leakage, whole in rows:
    lines.append(f"{run:<10} {level:<{width}} {cell(dynamic, 3)} {cell(leakage, 4)} {cell(whole, 3)}")
lines.append("")
lines.append(f"standard cells, idle against full load: {100.0 * figures['idle'] / figures['full load']:.1f}%")
Path(arguments.output).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
