#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="what the block's merged GDS holds")
parser.add_argument("--top", required=True)
parser.add_argument("--tile", required=True, help="hardened block that must be merged in")
parser.add_argument("--tiles", type=int, required=True)
parser.add_argument("--black-box", required=True, help="macro that has no layout in the kit")
parser.add_argument("--black-boxes", type=int, required=True)
parser.add_argument("--width", type=float, required=True)
parser.add_argument("--height", type=float, required=True)
parser.add_argument("gds")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    sys.exit(f"FAIL: the GDS has the top cells {tops}, not {arguments.top} alone")
top = layout.cell(arguments.top)
failures = []
counts = {}
for instance in top.each_inst():
    name = instance.cell.name
    counts[name] = counts.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)

tile = layout.cell(arguments.tile)
if tile is None or tile.is_empty() or tile.bbox().empty():
    failures.append(f"{arguments.tile} is not merged: its cell is missing or empty")
elif counts.get(arguments.tile, 0) != arguments.tiles:
    failures.append(f"{counts.get(arguments.tile, 0)} placements of {arguments.tile}, not {arguments.tiles}")
else:
    print(f"{arguments.tile}: {arguments.tiles} placements of a cell of {tile.dbbox().width():.3f} by "
          f"{tile.dbbox().height():.3f} um with its own layout")

black_box = layout.cell(arguments.black_box)
if black_box is None or counts.get(arguments.black_box, 0) != arguments.black_boxes:
    failures.append(f"{counts.get(arguments.black_box, 0)} placements of {arguments.black_box}, "
                    f"not {arguments.black_boxes}")
elif not black_box.is_empty():
    print(f"{arguments.black_box}: {arguments.black_boxes} placements, with shapes")
else:
    print(f"{arguments.black_box}: {arguments.black_boxes} placements of an empty cell (black box: the kit has "
          "no layout of it, so the chip's GDS must supply one)")

# shapes past the outline, by layer
worst = 0.0
for index in layout.layer_indexes():
    box = top.dbbox_per_layer(index)
    if box.empty():
        continue
    beyond = max(-box.left, -box.bottom, box.right - arguments.width, box.top - arguments.height)
    if beyond > 1e-6:
        info = layout.get_info(index)
        print(f"layer {info.layer}/{info.datatype}: shapes reach {beyond * 1000:.0f} nm past the outline")
        worst = max(worst, beyond)
print(f"FIGURE gds_overhang_nm {worst * 1000:.0f}")
print(f"outline {arguments.width:.3f} by {arguments.height:.3f} um, top cell {arguments.top}, "
      f"{len(list(layout.each_cell()))} cells")
for failure in failures:
    print(f"FAIL: {failure}")
sys.exit(1 if failures else 0)
