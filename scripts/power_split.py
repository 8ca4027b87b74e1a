#!/usr/bin/env python3

import argparse
import collections
import glob
import os
import re
import sys

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"}
CLOCK_PINS = {"CLK", "clk"}
REGISTER = re.compile(r"^(SDF|DFF|ICG)")
CLOCK_GATE = re.compile(r"^ICG")
INVERTER = re.compile(r"^INVx")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TIE = re.compile(r"^TIE")
STANDARD_CELL = re.compile(r"_ASAP7_75t_")
BUS_INDEX = re.compile(r"\[\d+\]")

KINDS = [
    "register clock and internal",
    "register output switching",
    "combinational logic",
    "inverters",
    "clock network",
    "hold buffers",
    "repair buffers",
    "repair remapped logic",
    "port buffers",
    "leakage",
    "macros",
]


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    """Leaf instances of the first module, with their master and pin to net map, and its input ports."""
    with open(path) as netlist:
        text = netlist.read()
    body = text.split("endmodule")[0]
    cells = {}
    inputs = set()
    for statement in body.split(";"):
        words = statement.split()
        if words and words[0] == "input":
            inputs.add(plain(words[-1]))
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        pins = {}
        for pin, net in CONNECTION.findall(match.group(3)):
            pins[pin] = [plain(part) for part in net.strip("{} \n").split(",") if part.strip()]
        cells[plain(match.group(2))] = (match.group(1), pins)
    return cells, inputs


def read_areas(lef_dir):
    areas = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    areas.setdefault(master, float(words[1]) * float(words[3]))
                    master = None
    return areas


def read_table(path, scope):
    """Power of each instance in watts: internal, switching, leakage. With a scope, the lines under every match of
    the scope are averaged, so the figures are those of one instance of the block."""
    pattern = re.compile(scope) if scope else None
    power = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    copies = set()
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        column = {name: index for index, name in enumerate(header)}
        for line in table:
            fields = line.rstrip("\n").split("\t")
            name = fields[column["instance"]]
            if pattern:
                match = pattern.match(name)
                if not match:
                    continue
                copies.add(match.group(0))
                name = name[match.end():]
            elif "/" in name:
                continue
            entry = power[name]
            for slot, key in enumerate(("internal_w", "switching_w", "leakage_w")):
                entry[slot] += float(fields[column[key]])
    count = max(len(copies), 1)
    if pattern and not copies:
        sys.exit(f"FAIL: no instance of {path} matches {scope}")
    return {name: [value / count for value in values] for name, values in power.items()}, count


def group_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return None
    return BUS_INDEX.sub("", re.sub(r"\$.*$", "", name))


def unit_of(name, depth):
    parts = name.split(".")
    if len(parts) == 1:
        return None
    keep = [BUS_INDEX.sub("", part) for part in parts[:-1]][:depth]
    unit = ".".join(keep)
    return "clock gates" if unit.startswith("u_gate") else unit


class Level:
    def __init__(self, netlist):
        self.cells, ports = netlist
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.registers = {name for name, (master, _) in self.cells.items() if REGISTER.match(master)}
        self.blocks = {name for name, (master, _) in self.cells.items() if not STANDARD_CELL.search(master)}
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.driver[net] = name
                    else:
                        self.loads[net].append((name, pin))

        # A block's pin is its output where no cell or input port of the level drives the net.
        for net, loads in list(self.loads.items()):
            if net in self.driver or net.split("[")[0] in ports:
                continue
            blocks = [(name, pin) for name, pin in loads if name in self.blocks]
            if blocks and len(blocks) < len(loads):
                self.driver[net] = blocks[0][0]
                self.loads[net] = [load for load in loads if load not in blocks]
        self.clock = self.clock_network()

    def outputs(self, name):
        return [net for pin, nets in self.cells[name][1].items() if pin in OUTPUT_PINS for net in nets]

    def inputs(self, name, pins=None):
        return [net for pin, nets in self.cells[name][1].items()
                if pin not in OUTPUT_PINS and (pins is None or pin in pins) for net in nets]

    def clock_network(self):
        """Cells that drive a clock pin, through buffers, inverters and gates, back to the ports."""
        nets = [net for name in self.registers | self.blocks
                for net in self.inputs(name, CLOCK_PINS)]
        found = set()
        while nets:
            net = nets.pop()
            cell = self.driver.get(net)
            if cell is None or cell in found:
                continue
            master = self.cells[cell][0]
            if REGISTER.match(master) and not CLOCK_GATE.match(master):
                continue
            found.add(cell)
            nets.extend(self.inputs(cell, CLOCK_PINS if CLOCK_GATE.match(master) else None))
        return found

    def owners(self, key):
        """Unit of every cell: the key of its own name, or else that of the nearest register it feeds."""
        owner = {}
        for name in self.cells:
            unit = key(name)
            if name in self.blocks:
                owner[name] = f"{self.cells[name][0]} instances"
            elif unit is not None:
                owner[name] = unit
            elif name in self.registers:
                owner[name] = "top level registers"
            elif name in self.clock:
                owner[name] = "clock network"
        for name, (master, _) in self.cells.items():
            if name in owner or PHYSICAL.match(master):
                continue
            seen = {name}
            frontier = [name]
            found = None
            while frontier and found is None:
                following = []
                for cell in frontier:
                    for net in self.outputs(cell):
                        for load, _ in self.loads.get(net, []):
                            if load in self.blocks:
                                found = f"into {self.cells[load][0]}"
                                break
                            if load in self.registers:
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
            owner[name] = found or "to ports only"
        return owner

    def inverter_place(self, name):
        """Where an inverter sits: at a register output, at a register data input, between the two, or in logic."""
        after = any(self.driver.get(net) in self.registers for net in self.inputs(name))
        before = any(load in self.registers and pin == "D"
                     for net in self.outputs(name) for load, pin in self.loads.get(net, []))
        if after and before:
            return "between two registers"
        if after:
            return "at a register output"
        if before:
            return "at a register data input"
        return "inside logic"


BUFFER = re.compile(r"^(BUFx|HB\dx|INVx)")


def hold_path(level, name):
    """Where a hold buffer's chain of buffers and inverters starts and ends: a register pin, a port or logic."""
    net = level.inputs(name)[0]
    driver = level.driver.get(net)
    while driver is not None and BUFFER.match(level.cells[driver][0]):
        net = level.inputs(driver)[0]
        driver = level.driver.get(net)
    if driver is None:
        start = "input port"
    elif driver in level.registers:
        start = "register"
    else:
        start = "logic"
    ends = set()
    frontier = [name]
    seen = set(frontier)
    while frontier:
        cell = frontier.pop()
        for net in level.outputs(cell):
            loads = level.loads.get(net, [])
            if not loads:
                ends.add("output port")
            for load, pin in loads:
                master = level.cells[load][0]
                if BUFFER.match(master):
                    if load not in seen:
                        seen.add(load)
                        frontier.append(load)
                elif load in level.registers:
                    ends.add(f"register {pin}")
                elif load in level.blocks:
                    ends.add("macro or block")
                else:
                    ends.add("logic")
    return start, " and ".join(sorted(ends)) or "nothing"


def kind_of(name, master, level, areas):
    if PHYSICAL.match(master):
        return "physical"
    if TIE.match(master):
        return "tie cells"
    if name in level.blocks:
        return "macros" if master in areas else "blocks counted apart"
    if name in level.clock:
        return "clock network"
    if REGISTER.match(master):
        return "register"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(("rebuffer", "load_slew", "split", "wire", "max_cap", "max_length")):
        return "repair buffers"
    if name.startswith("remap"):
        return "repair remapped logic"
    if re.match(r"^(input|output)\d+$", name) or name.endswith("_buffer"):
        return "port buffers"
    if INVERTER.match(master):
        return "inverters"
    return "combinational logic"


def milliwatts(value):
    return f"{value * 1e3:9.3f}"


def print_table(title, header, rows):
    print(title)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print("  ".join(str(cell).ljust(widths[0]) if index == 0 else str(cell).rjust(widths[index])
                    for index, cell in enumerate(header)))
    for row in rows:
        print("  ".join(str(cell).ljust(widths[0]) if index == 0 else str(cell).rjust(widths[index])
                        for index, cell in enumerate(row)))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="per-instance power: instance, cell, internal_w, switching_w, leakage_w")
    parser.add_argument("netlist", help="routed netlist of the level")
    parser.add_argument("--lef", required=True, help="folder of the cell and macro LEFs")
    parser.add_argument("--scope", help="regular expression of the block's instance prefix in a flat table")
    parser.add_argument("--synthesized", help="synthesized netlist of the level, for the inverter counts")
    parser.add_argument("--depth", type=int, default=1, help="levels of the instance name that name a unit")
    parser.add_argument("--groups", type=int, default=0, help="register groups to list, by their own power")
    parser.add_argument("--label", default="level")
    arguments = parser.parse_args()

    level = Level(read_netlist(arguments.netlist))
    if not level.cells:
        sys.exit(f"FAIL: no cells read from {arguments.netlist}")
    areas = read_areas(arguments.lef)
    power, copies = read_table(arguments.table, arguments.scope)
    owner = level.owners(lambda name: unit_of(name, arguments.depth))

    missing = [name for name, (master, _) in level.cells.items()
               if name not in power and not PHYSICAL.match(master) and name not in level.blocks]
    unknown = sorted({master for master, _ in level.cells.values() if master not in areas and STANDARD_CELL.search(master)})
    if unknown:
        sys.exit(f"FAIL: no LEF size for {', '.join(unknown[:5])}")

    units = collections.defaultdict(lambda: collections.Counter())
    kinds = collections.defaultdict(lambda: collections.Counter())
    total = collections.Counter()
    places = collections.defaultdict(lambda: collections.Counter())
    blocks = collections.Counter()
    for name, (master, _) in level.cells.items():
        internal, switching, leakage = power.get(name, (0.0, 0.0, 0.0))
        area = areas.get(master, 0.0)
        kind = kind_of(name, master, level, areas)
        unit = "physical cells" if kind == "physical" else owner.get(name, "to ports only")
        cell_power = internal + switching + leakage
        for key, value in (("cells", 1), ("area", area), ("power", cell_power), ("leakage", leakage)):
            units[unit][key] += value
            total[key] += value
        if kind == "register":
            units[unit]["registers"] += 1
            units[unit]["register power"] += cell_power
            kinds["register clock and internal"]["power"] += internal
            kinds["register output switching"]["power"] += switching
            kinds["register clock and internal"]["cells"] += 1
            kinds["register clock and internal"]["area"] += area
            kinds["leakage"]["power"] += leakage
        elif name in level.blocks:
            kinds[kind]["power"] += cell_power
            kinds[kind]["cells"] += 1
            kinds[kind]["area"] += area
            blocks.update({"power": cell_power, "area": area})
        else:
            kinds[kind]["power"] += internal + switching
            kinds[kind]["cells"] += 1
            kinds[kind]["area"] += area
            kinds["leakage"]["power"] += leakage
        if INVERTER.match(master):
            if kind == "clock network":
                place = "on the clock network"
            elif kind in ("repair buffers", "repair remapped logic"):
                place = "added by repair"
            else:
                place = level.inverter_place(name)
            places[place]["cells"] += 1
            places[place]["power"] += cell_power
            places[place]["area"] += area

    print(f"{arguments.label}: {arguments.table}, {arguments.netlist}")
    if arguments.scope:
        print(f"mean of {copies} copies matching {arguments.scope}")
    if missing:
        print(f"note: {len(missing)} cells of the netlist have no line in the table, counted at 0 W")
    print(f"total {total['power'] * 1e3:.3f} mW, {total['cells']} cells, {total['area']:.1f} um2")
    print(f"standard cells {(total['power'] - blocks['power']) * 1e3:.3f} mW, "
          f"{total['area'] - blocks['area'] - units['physical cells']['area']:.1f} um2 "
          f"(without macros, blocks, fill, decap and tap)\n")
    if not units["physical cells"]["cells"]:
        del units["physical cells"]

    rows = []
    for unit, figures in sorted(units.items(), key=lambda item: -item[1]["power"]):
        rows.append([unit, figures["cells"], figures["registers"], f"{figures['area']:.1f}",
                     milliwatts(figures["power"]).strip(), milliwatts(figures["register power"]).strip(),
                     f"{100 * figures['power'] / total['power']:.1f}"])
    print_table("by unit", ["unit", "cells", "registers", "area um2", "mW", "registers mW", "% power"], rows)

    rows = []
    for kind in KINDS + sorted(set(kinds) - set(KINDS)):
        if kind not in kinds:
            continue
        figures = kinds[kind]
        rows.append([kind, figures["cells"] or "", f"{figures['area']:.1f}" if figures["cells"] else "",
                     milliwatts(figures["power"]).strip(), f"{100 * figures['power'] / total['power']:.1f}"])
    print_table("by kind (standard cell leakage in its own row)", ["kind", "cells", "area um2", "mW", "% power"], rows)

    rows = [[place, figures["cells"], f"{figures['area']:.1f}", milliwatts(figures["power"]).strip()]
            for place, figures in sorted(places.items(), key=lambda item: -item[1]["cells"])]
    routed_inverters = sum(figures["cells"] for figures in places.values())
    rows.append(["all inverters", routed_inverters, f"{sum(f['area'] for f in places.values()):.1f}",
                 milliwatts(sum(f["power"] for f in places.values())).strip()])
    print_table("inverters by place", ["place", "cells", "area um2", "mW"], rows)

    if arguments.groups:
        group_owner = level.owners(group_of)
        groups = collections.defaultdict(lambda: collections.Counter())
        for name, (master, _) in level.cells.items():
            if PHYSICAL.match(master) or name in level.clock:
                continue
            group = group_owner.get(name, "to ports only")
            cell_power = sum(power.get(name, (0.0, 0.0, 0.0)))
            column = "registers" if REGISTER.match(master) else "logic"
            groups[group][column] += 1
            groups[group][f"{column} area"] += areas.get(master, 0.0)
            groups[group][f"{column} power"] += cell_power
        order = sorted(groups.items(), key=lambda item: -item[1]["registers power"])[:arguments.groups]
        rows = [[group, figures["registers"], f"{figures['registers area']:.1f}",
                 milliwatts(figures["registers power"]).strip(), figures["logic"], f"{figures['logic area']:.1f}",
                 milliwatts(figures["logic power"]).strip()] for group, figures in order]
        print_table("register groups, with the logic that feeds each first",
                    ["group", "registers", "area um2", "mW", "logic cells", "logic um2", "logic mW"], rows)

    paths = collections.defaultdict(lambda: collections.Counter())
    for name, (master, _) in level.cells.items():
        if name.startswith("hold") and level.inputs(name):
            path = hold_path(level, name)
            paths[path]["cells"] += 1
            paths[path]["area"] += areas.get(master, 0.0)
            paths[path]["power"] += sum(power.get(name, (0.0, 0.0, 0.0)))
    if paths:
        rows = [[f"{start} to {end}", figures["cells"], f"{figures['area']:.1f}", milliwatts(figures["power"]).strip()]
                for (start, end), figures in sorted(paths.items(), key=lambda item: -item[1]["cells"])]
        print_table("hold buffers by the path they sit on", ["path", "cells", "area um2", "mW"], rows)

    if arguments.synthesized:
        synthesized, _ = read_netlist(arguments.synthesized)
        synthesized_inverters = {name for name, (master, _) in synthesized.items() if INVERTER.match(master)}
        kept = sum(1 for name in synthesized_inverters if name in level.cells and INVERTER.match(level.cells[name][0]))
        routed = {name for name, (master, _) in level.cells.items() if INVERTER.match(master)}
        print("inverters, synthesized against routed")
        print(f"  synthesized netlist  {len(synthesized_inverters)}")
        print(f"  routed netlist       {len(routed)}")
        print(f"  kept by name         {kept}")
        print(f"  added after synthesis {len(routed - synthesized_inverters)}")
        print(f"  cells synthesized {sum(1 for m, _ in synthesized.values() if not TIE.match(m))}, "
              f"routed {sum(1 for m, _ in level.cells.values() if not PHYSICAL.match(m) and not TIE.match(m))}")
        print()


if __name__ == "__main__":
    main()
