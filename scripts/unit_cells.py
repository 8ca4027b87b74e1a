#!/usr/bin/env python3
"""Cells of a flat netlist by unit: each logic cell counts to the unit of the nearest register that it feeds."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
REGISTER_MASTER = re.compile(r"^(SDF|DFF|ICG)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def unit_of(name, depth):
    parts = name.lstrip("\\").split(".")
    keep = [re.sub(r"\[\d+\]", "", part) for part in parts[:-1]][:depth]
    return ".".join(keep) if keep else "top level"


def read(path):
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                current = match.group(2)
                cells[current] = match.group(1)
                continue
            match = CONNECTION.match(line) if current else None
            if match:
                pin = match.group(1)
                nets = [net.strip() for net in match.group(2).strip().strip("{}").split(",")]
                if pin in OUTPUT_PINS:
                    drivers[current] = drivers.get(current, []) + nets
                else:
                    for net in nets:
                        loads[net].append(current)
            elif line.strip() == ");":
                current = None
    return cells, drivers, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--depth", type=int, default=1)
    parser.add_argument("--skip", default="TAPCELL|FILLER|DECAP|TIEHI|TIELO", help="masters not counted")
    arguments = parser.parse_args()

    cells, drivers, loads = read(arguments.netlist)
    if not cells:
        sys.exit(f"FAIL: no cells read from {arguments.netlist}")
    skip = re.compile(arguments.skip)
    registers = {name for name, master in cells.items() if REGISTER_MASTER.match(master)}
    blocks = {name for name, master in cells.items() if not STANDARD_CELL.search(master)}

    # breadth-first from every logic cell towards the registers it feeds; a macro's or a block's inputs end the
    # search too, and count to that master
    owner = {name: unit_of(name, arguments.depth) for name in registers}
    counts = collections.Counter(owner.values())
    flops = collections.Counter(owner.values())
    owner.update({name: f"into {cells[name]}" for name in blocks})
    registers |= blocks
    for name, master in cells.items():
        if name in registers or skip.search(master):
            continue
        seen = {name}
        frontier = [name]
        found = None
        while frontier and found is None:
            following = []
            for cell in frontier:
                for net in drivers.get(cell, []):
                    for load in loads.get(net, []):
                        if load in registers:
                            found = owner[load]
                            break
                        if load not in seen:
                            seen.add(load)
                            following.append(load)
                    if found:
                        break
                if found:
                    break
            frontier = following
        counts[found or "to ports only"] += 1

    total = sum(counts.values())
    print(f"{'unit':32s} {'cells':>8s} {'flops':>7s}")
    for unit, count in counts.most_common():
        print(f"{unit:32s} {count:8d} {flops.get(unit, 0):7d}")
    print(f"{'total':32s} {total:8d} {sum(flops.values()):7d}")


if __name__ == "__main__":
    main()
