#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

UTILIZATION = re.compile(r"^(pass|FAIL): starting utilization ([\d.]+)% ")
CHANNEL = re.compile(r"^floorplan: (macro|plain) channel between tiles (\d) and (\d), (-?[\d.]+) um$")
LAYOUT = re.compile(r"Reading DEF file: (\S+)")
COLUMNS = re.compile(r"^(pass|FAIL): column occupancy ([\d.]+)%: (\d+) of (\d+) datapath registers in their column")


def report_lines(path):
    if not Path(path).is_file():
        sys.exit(f"FAIL: no report {path}")
    lines = Path(path).read_text().splitlines()
    failed = [line for line in lines if line.startswith("FAIL")]
    if failed:
        print(f"note: {path} holds {len(failed)} failed items of its own check, judged there")
    return lines


def layouts(lines):
    return [match.group(1) for match in map(LAYOUT.search, lines) if match] or ["no layout named"]


def utilization(arguments):
    lines = report_lines(arguments.report)
    found = [UTILIZATION.match(line) for line in lines]
    found = [match for match in found if match]
    if len(found) != 1:
        sys.exit(f"FAIL: {len(found)} starting utilization lines in {arguments.report}, expected one")
    value = float(found[0].group(2))
    print(f"FIGURE tile_start_utilization_pct {value:.1f}")
    if abs(value - arguments.target) > arguments.tolerance:
        sys.exit(f"FAIL: starting utilization {value:.1f}% is not within {arguments.tolerance:g} point of {arguments.target:g}%")
    print(f"pass: starting utilization {value:.1f}% (target {arguments.target:g}%), read from {layouts(lines)[0]}")


def channels(arguments):
    widths = {}
    lines = report_lines(arguments.report)
    for line in lines:
        match = CHANNEL.match(line)
        if match and match.group(1) == "plain":
            widths[(int(match.group(2)), int(match.group(3)))] = float(match.group(4))
    if len(widths) != arguments.count:
        sys.exit(f"FAIL: {len(widths)} plain channels in {arguments.report}, expected {arguments.count}")
    widest = max(widths.values())
    print(f"FIGURE top_plain_channel_max_um {widest:.3f}")
    listed = ", ".join(f"{west}/{east} {width:.3f}" for (west, east), width in sorted(widths.items()))
    if widest > arguments.limit:
        sys.exit(f"FAIL: plain channels {listed} um, the widest over the limit of {arguments.limit:g} um")
    print(f"pass: plain channels {listed} um, within {arguments.limit:g} um, read from {layouts(lines)[0]}")


def columns(arguments):
    lines = report_lines(arguments.report)
    found = [COLUMNS.match(line) for line in lines]
    found = [match for match in found if match]
    if len(found) != 1:
        sys.exit(f"FAIL: {len(found)} column occupancy lines in {arguments.report}, expected one")
    inside, registers = int(found[0].group(3)), int(found[0].group(4))
    if registers == 0:
        sys.exit(f"FAIL: no datapath register found in {arguments.report}")
    share = 100.0 * inside / registers
    print(f"FIGURE bitslice_in_column_pct {share:.2f}")
    if share < arguments.least:
        sys.exit(f"FAIL: {inside} of {registers} datapath registers in their column, under {arguments.least:g}%")
    print(f"pass: {inside} of {registers} datapath registers in their column, read from {layouts(lines)[-1]}")


parser = argparse.ArgumentParser(description="figures from the floorplan checks' reports")
figures = parser.add_subparsers(required=True)
command = figures.add_parser("utilization")
command.add_argument("report")
command.add_argument("--target", type=float, required=True)
command.add_argument("--tolerance", type=float, required=True)
command.set_defaults(run=utilization)
command = figures.add_parser("channels")
command.add_argument("report")
command.add_argument("--limit", type=float, required=True)
command.add_argument("--count", type=int, required=True)
command.set_defaults(run=channels)
command = figures.add_parser("columns")
command.add_argument("report")
command.add_argument("--least", type=float, required=True)
command.set_defaults(run=columns)
arguments = parser.parse_args()
arguments.run(arguments)
