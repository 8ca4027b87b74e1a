#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def read_ports(path):
    if not Path(path).is_file():
        sys.exit(f"FAIL: no port report {path}")
    slacks = {}
    arrivals = {}
    delays = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "arrival" and len(words) == 3:
            arrivals[words[1]] = float(words[2])
        elif len(words) == 3 and words[1] == "delay":
            delays[words[0]] = float(words[2])
        elif len(words) == 3 and words[1] in ("setup", "hold"):
            slacks[(words[0], words[1])] = None if words[2] == "none" else float(words[2])
        else:
            sys.exit(f"FAIL: {path}:{number} is not a port line: {line}")
    if not slacks:
        sys.exit(f"FAIL: {path} holds no port")
    return slacks, arrivals, delays


def group(port):
    return re.sub(r"\[\d+\]$", "", port)


def widest(old, new):
    return new if old is None or abs(new) > abs(old) else old


parser = argparse.ArgumentParser(description="port timing of the parent against the routed block's flat timing")
parser.add_argument("--bound", type=float, required=True, help="largest difference from the nominal flat timing, ps")
parser.add_argument("--early", type=float, required=True,
                    help="share of an output's late clock-to-output delay that its early path may be shorter")
parser.add_argument("--corner", required=True)
parser.add_argument("--constant", action="append", default=[], help="a port that the functional mode holds constant")
parser.add_argument("flat", help="flat timing of the routed block, with its derates")
parser.add_argument("nominal", help="the same without derates")
parser.add_argument("parent")
arguments = parser.parse_args()

flat, arrivals, _ = read_ports(arguments.flat)
nominal, _, _ = read_ports(arguments.nominal)
parent, _, delays = read_ports(arguments.parent)
corner = arguments.corner.lower()
failures = []
only_parent = []

# A port held constant has no transitions in this mode, so its slack there has no meaning and is left out.
reports = set(flat) | set(nominal) | set(parent)
left_out = sorted(key for key in reports if key[0] in arguments.constant)
for port in arguments.constant:
    if not any(key[0] == port for key in left_out):
        failures.append(f"{port} is named constant but is in no report")
groups = {}
largest = (0.0, "")
largest_total = (0.0, "")
for key in sorted(reports - set(left_out)):
    port, check = key
    if key not in parent or key not in flat or key not in nominal:
        failures.append(f"{port} {check} is missing from a report")
        continue
    routed, plain, dropped = flat[key], nominal[key], parent[key]
    if routed is None and dropped is None:
        continue
    if dropped is None:
        failures.append(f"{port} {check}: {routed:.1f} ps in the routed block, untimed in the parent")
        continue
    if routed is None or plain is None:
        only_parent.append(f"{port} {check}")
        continue
    difference = dropped - plain
    entry = groups.setdefault((group(port), check), {"count": 0, "routed": None, "parent": None,
                                                     "model": None, "variation": None, "total": None})
    entry["count"] += 1
    entry["routed"] = routed if entry["routed"] is None else min(entry["routed"], routed)
    entry["parent"] = dropped if entry["parent"] is None else min(entry["parent"], dropped)
    entry["model"] = widest(entry["model"], difference)
    entry["variation"] = widest(entry["variation"], plain - routed)
    entry["total"] = widest(entry["total"], dropped - routed)
    if abs(difference) > abs(largest[0]):
        largest = (difference, f"{port} {check}")
    if abs(dropped - routed) > abs(largest_total[0]):
        largest_total = (dropped - routed, f"{port} {check}")
    # The view's clock-to-output arcs are the late path, so an output's hold may read optimistic by as much as
    # its early path is shorter.
    bound = arguments.bound
    if check == "hold" and port in delays:
        bound += arguments.early * delays[port]
    if abs(difference) > bound:
        failures.append(f"{port} {check}: {dropped:.1f} ps in the parent against {plain:.1f} ps in the routed block "
                        f"without derates ({difference:+.1f} ps, bound {bound:.1f})")

print("slack in ps, worst of each group; the differences are the widest of the group")
print(f"{'ports':<20} {'check':<6} {'count':>5} {'routed':>8} {'parent':>8} {'parent-routed':>14} {'variation':>10} "
      f"{'view':>7}")
for (name, check), entry in sorted(groups.items()):
    print(f"{name:<20} {check:<6} {entry['count']:5d} {entry['routed']:8.1f} {entry['parent']:8.1f} "
          f"{entry['total']:+14.1f} {entry['variation']:+10.1f} {entry['model']:+7.1f}")
for clock, value in sorted(arrivals.items()):
    print(f"routed block: mean arrival of {clock} {value:.1f} ps, clock driver included")
if only_parent:
    print(f"note: {len(only_parent)} port checks are timed in the parent only, such as {only_parent[0]}: the view "
          "holds the arcs of every mode")
if arguments.constant:
    ports = f"{len(arguments.constant)} port{'s' if len(arguments.constant) > 1 else ''}"
    print(f"note: {ports} left out ({', '.join(arguments.constant)}, {len(left_out)} port checks), since the functional "
          "mode holds them constant and their slack has no meaning there")
print(f"FIGURE dropin_ports_left_out_{corner} {len(arguments.constant)}")
print(f"FIGURE dropin_ports_compared_{corner} {sum(entry['count'] for entry in groups.values())}")
print(f"FIGURE dropin_view_difference_ps_{corner} {largest[0]:+.1f} ({largest[1]})")
print(f"FIGURE dropin_flat_difference_ps_{corner} {largest_total[0]:+.1f} ({largest_total[1]})")
for failure in failures[:20]:
    print(f"FAIL: {failure}")
if len(failures) > 20:
    print(f"FAIL: and {len(failures) - 20} more")
if failures:
    sys.exit(1)
print(f"pass: every port of the parent within {arguments.bound:g} ps of the routed block's flat timing without "
      f"derates at {arguments.corner}, output hold within {arguments.bound:g} ps and {100 * arguments.early:g}% of "
      "its clock-to-output delay; the derates move the routed block by the variation column")
