#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = ("TAPCELL_", "FILLER", "DECAP")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


class Unreadable(Exception):
    pass


def def_masters(path):
    masters = []
    expected = None
    statement = ""
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    expected = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            while ";" in statement:
                head, statement = statement.split(";", 1)
                tokens = head.split()
                if not tokens:
                    continue
                if tokens[0] != "-" or len(tokens) < 3:
                    raise Unreadable(f"{path}: unparsed component '{head.strip()[:80]}'")
                masters.append(tokens[2])
    if expected is None:
        raise Unreadable(f"{path}: no COMPONENTS section")
    if len(masters) != expected:
        raise Unreadable(f"{path}: {len(masters)} components read, the section declares {expected}")
    return masters


def netlist_masters(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\bendmodule\b", " ", text, flags=re.S)
    masters = []
    modules = 0
    for statement in text.split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] == "module":
            modules += 1
            continue
        if tokens[0] in KEYWORDS:
            continue
        if len(tokens) >= 2 and re.match(r"[A-Za-z_][\w$]*$", tokens[0]) and "(" in statement:
            masters.append(tokens[0])
    if modules != 1:
        raise Unreadable(f"{path}: {modules} modules; give a flat netlist of one level")
    return masters


def main():
    parser = argparse.ArgumentParser(description="SLVT share of standard cells per level")
    parser.add_argument("--limit", type=float, required=True, help="highest share in percent")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=FILE", help="a placed or routed DEF, or a flat netlist")
    arguments = parser.parse_args()

    failures = 0
    for item in arguments.levels:
        level, _, path = item.partition("=")
        try:
            if not path or not Path(path).is_file():
                raise Unreadable(f"{level}: no file '{path}'")
            masters = def_masters(path) if path.endswith(".def") else netlist_masters(path)
        except (Unreadable, ValueError, OSError) as error:
            print(f"FAIL: {error}")
            failures += 1
            continue

        counts = Counter()
        for master in masters:
            match = THRESHOLD.search(master)
            if not match:
                counts["macro"] += 1
            elif master.startswith(PHYSICAL):
                counts["physical"] += 1
            else:
                counts[match.group(1)] += 1
        cells = counts["R"] + counts["L"] + counts["SL"]
        if cells == 0:
            print(f"FAIL: {level}: no standard cell in {path}")
            failures += 1
            continue
        share = 100.0 * counts["SL"] / cells
        print(f"FIGURE slvt_pct_{level} {share:.2f}")
        print(f"{level}: {counts['SL']} SLVT, {counts['R']} RVT, {counts['L']} LVT of {cells} cells "
              f"({counts['physical']} taps, fill and decap and {counts['macro']} macros left out), from {path}")
        if share > arguments.limit:
            print(f"FAIL: {level}: SLVT share {share:.2f}% over the limit of {arguments.limit:g}%")
            failures += 1
        else:
            print(f"pass: {level}: SLVT share {share:.2f}% within {arguments.limit:g}%")

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
