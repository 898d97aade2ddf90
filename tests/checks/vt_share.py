#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_share.py: threshold voltage shares of a placed or routed level
# ----------------------------------------------------------------------------

import argparse
import re
import sys

FLAVORS = ("L", "R", "SL")
FLAVOR_PATTERN = re.compile(r"_ASAP7_75t_(L|R|SL)$")

# Cells that carry no logic: taps, fillers, decaps and end caps
PHYSICAL_CLASSES = {"WELLTAP", "SPACER", "ENDCAP", "ANTENNACELL"}


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    classes[macro] = [word.rstrip(";") for word in words[1:] if word != ";"]
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return classes


def def_masters(path):
    masters = []
    in_components = False
    with open(path) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if in_components:
                if line.startswith("END COMPONENTS"):
                    break
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    masters.append(words[2])
    return masters


def verilog_masters(path):
    masters = []
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                masters.append(match.group(1))
    return masters


def is_physical(master, classes):
    words = classes.get(master)
    if not words:
        return False
    return any(word in PHYSICAL_CLASSES for word in words[1:])


def count(path, classes):
    masters = def_masters(path) if path.endswith(".def") else verilog_masters(path)
    counts = dict.fromkeys(FLAVORS, 0)
    physical = 0
    blocks = {}
    for master in masters:
        match = FLAVOR_PATTERN.search(master)
        if not match:
            blocks[master] = blocks.get(master, 0) + 1
        elif is_physical(master, classes):
            physical += 1
        else:
            counts[match.group(1)] += 1
    return counts, physical, blocks


def main():
    parser = argparse.ArgumentParser(description="Count cells by threshold voltage flavor.")
    parser.add_argument("designs", nargs="+", help="DEF or Verilog netlist of a level")
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEF files, to leave out taps and fillers")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    classes = read_lef_classes(arguments.lef)
    failed = 0
    for path in arguments.designs:
        counts, physical, blocks = count(path, classes)
        total = sum(counts.values())
        print(path)
        print(f"  {'flavor':<8}{'cells':>8}{'share':>9}")
        for flavor in FLAVORS:
            share = 100.0 * counts[flavor] / total if total else 0.0
            print(f"  {flavor:<8}{counts[flavor]:>8}{share:>8.2f}%")
        print(f"  {'total':<8}{total:>8}")
        if physical:
            print(f"  {physical} taps and fillers left out")
        for master, number in sorted(blocks.items()):
            print(f"  {number} instances of {master}, counted at their own level")
        if total == 0:
            print(f"FAIL  {path}: no standard cells found")
            failed += 1
            continue
        share = 100.0 * counts["SL"] / total
        verdict = "PASS" if share <= arguments.limit else "FAIL"
        if verdict == "FAIL":
            failed += 1
        print(f"{verdict}  {path}: SLVT {share:.2f}% of {total} cells, limit {arguments.limit:g}%")

    passed = len(arguments.designs) - failed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
