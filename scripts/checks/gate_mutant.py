#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="copy of a netlist with one pin of each named cell of a module tied high")
parser.add_argument("--module", required=True)
parser.add_argument("--pin", required=True)
parser.add_argument("--cells", nargs="+", required=True, help="instance names inside the module")
parser.add_argument("--expect", type=int, required=True, help="number of pins that must be tied")
parser.add_argument("--label", required=True)
parser.add_argument("netlist")
parser.add_argument("output")
arguments = parser.parse_args()

text = Path(arguments.netlist).read_text()
found = re.search(rf"^module {re.escape(arguments.module)} \(.*?^endmodule\b", text, re.M | re.S)
original = found.group(0) if found else ""
module = original
tied = 0
for cell in arguments.cells:
    instances = re.findall(rf"^(\s*\w+\s+\\?{re.escape(cell)}\s+\()(.*?)(\);)", module, re.M | re.S)
    if len(instances) != 1:
        print(f"{cell}: {len(instances)} cells of that name in {arguments.module}")
        continue
    head, pins, tail = instances[0]
    tied_pins, count = re.subn(rf"\.{arguments.pin}\([^()]*\)", f".{arguments.pin}(1'b1)", pins)
    if count != 1:
        print(f"{cell}: {count} pins {arguments.pin}")
        continue
    module = module.replace(head + pins + tail, head + tied_pins + tail)
    print(f"{cell}: {arguments.pin} tied to 1'b1")
    tied += 1

print(f"FIGURE gate_pins_tied_{arguments.label} {tied}")
if not found:
    sys.exit(f"FAIL: {arguments.netlist} holds no module {arguments.module}")
if tied != arguments.expect:
    sys.exit(f"FAIL: {tied} pins {arguments.pin} tied in {arguments.netlist}, where {arguments.expect} were expected")
Path(arguments.output).write_text(text.replace(original, module))
