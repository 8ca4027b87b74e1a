#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def group_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("FAIL: unbalanced braces in the view")


def drop_arcs(text, port):
    start = text.find(f'pin("{port}")')
    if start < 0:
        sys.exit(f"FAIL: the view has no pin {port}")
    end = group_end(text, start)
    body = text[start:end]
    removed = 0
    while (at := body.find("timing()")) >= 0:
        stop = group_end(body, at)
        body = body[:at] + body[stop:]
        removed += 1
    if not removed:
        sys.exit(f"FAIL: pin {port} has no arc to remove")
    print(f"wrong view: {removed} arcs of {port} removed")
    return text[:start] + body + text[end:]


def move_pin(text, port):
    height = float(re.search(r"SIZE\s+\S+\s+BY\s+(\S+)\s*;", text).group(1))
    start = text.find(f"  PIN {port}\n")
    if start < 0:
        sys.exit(f"FAIL: the abstract has no pin {port}")
    end = text.index(f"  END {port}\n", start)
    body = text[start:end]

    def mirrored(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        return f"RECT {x0:.3f} {height - y1:.3f} {x1:.3f} {height - y0:.3f} ;"

    moved = re.sub(r"RECT (\S+) (\S+) (\S+) (\S+) ;", mirrored, body)
    print(f"wrong view: pin {port} moved to the opposite edge")
    return text[:start] + moved + text[end:]


parser = argparse.ArgumentParser(description="a copy of a hand-off view with one port broken")
parser.add_argument("kind", choices=("liberty", "lef"))
parser.add_argument("port")
parser.add_argument("view")
parser.add_argument("output")
arguments = parser.parse_args()

text = Path(arguments.view).read_text()
text = drop_arcs(text, arguments.port) if arguments.kind == "liberty" else move_pin(text, arguments.port)
Path(arguments.output).write_text(text)
