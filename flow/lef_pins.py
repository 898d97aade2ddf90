#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_pins.py: outline and pins of an abstract, against a reference
# ----------------------------------------------------------------------------

# The table holds the macro's class, size and origin, then one line for each
# signal pin shape (name, direction, use, layer, rectangle), sorted, so that
# two abstracts compare whatever order their writer gives the pins in. A
# supply pin's many grid shapes stand as their count and a hash. The
# obstructions are left out.

import argparse
import hashlib
import re
import sys


def table(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    if len(macros) != 1:
        sys.exit(f"lef_pins: {path} holds {len(macros)} macros, expected 1")
    lines = [f"macro {macros[0]}"]
    for key in ("CLASS", "SIZE", "ORIGIN"):
        match = re.search(rf"^\s*{key} ([^;]+);", text, re.M)
        if key != "ORIGIN" and not match:
            sys.exit(f"lef_pins: {path} has no {key}")
        if match:
            lines.append(f"{key.lower()} {' '.join(match.group(1).split())}")
    shapes = []
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", text, re.S | re.M):
        name, body = match.groups()
        direction = re.search(r"DIRECTION (\S+) ;", body)
        use = re.search(r"USE (\S+) ;", body)
        head = f"pin {name} {direction.group(1) if direction else '-'} {use.group(1) if use else '-'}"
        layer = None
        pin_shapes = []
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rect = " ".join(f"{float(value):.4f}" for value in words[1:5])
                pin_shapes.append(f"{head} {layer} {rect}")
        if not pin_shapes:
            sys.exit(f"lef_pins: {path} pin {name} has no shape")
        if use and use.group(1) in ("POWER", "GROUND"):
            digest = hashlib.sha256("\n".join(sorted(pin_shapes)).encode()).hexdigest()[:16]
            shapes.append(f"{head} shapes {len(pin_shapes)} sha256 {digest}")
        else:
            shapes.extend(pin_shapes)
    if not shapes:
        sys.exit(f"lef_pins: {path} has no pins")
    return lines + sorted(shapes)


def main():
    parser = argparse.ArgumentParser(description="Compare an abstract's outline and pins with a reference table.")
    parser.add_argument("lef")
    parser.add_argument("--write", help="write the table to this file")
    parser.add_argument("--reference", help="compare with this table")
    args = parser.parse_args()

    lines = table(args.lef)
    if args.write:
        with open(args.write, "w") as out:
            out.write("\n".join(lines) + "\n")
    if args.reference:
        reference = open(args.reference).read().splitlines()
        reference = [line for line in reference if not line.startswith("#")]
        missing = sorted(set(reference) - set(lines))
        extra = sorted(set(lines) - set(reference))
        if missing or extra or len(lines) != len(reference):
            for line in missing[:10]:
                print(f"lef_pins: only in the reference: {line}")
            for line in extra[:10]:
                print(f"lef_pins: only in {args.lef}: {line}")
            sys.exit(f"lef_pins: {args.lef} differs from {args.reference} "
                     f"({len(missing)} lines missing, {len(extra)} extra)")
        pins = len({line.split()[1] for line in lines if line.startswith("pin ")})
        print(f"lef_pins: {args.lef} equals {args.reference}: outline and {pins} pins")


if __name__ == "__main__":
    main()
