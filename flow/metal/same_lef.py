#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# same_lef.py: two abstracts of a level hold the same pins and outline
# ----------------------------------------------------------------------------

# A layout read back from DEF lists the supply pins first, so the abstracts
# are compared pin by pin, in any order, and line by line outside the pins.

import re
import sys


def blocks(path):
    text = open(path).read()
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", text, re.S | re.M):
        if match.group(1) in pins:
            sys.exit(f"same_lef: {path} has pin {match.group(1)} twice")
        pins[match.group(1)] = match.group(2)
    rest = re.sub(r"^\s*PIN (\S+)\n.*?^\s*END \1\n", "", text, flags=re.S | re.M)
    return pins, rest


def main():
    first, second = sys.argv[1:3]
    pins_a, rest_a = blocks(first)
    pins_b, rest_b = blocks(second)
    if not pins_a or not pins_b:
        sys.exit("same_lef: an abstract without pins")
    differ = sorted(name for name in set(pins_a) | set(pins_b) if pins_a.get(name) != pins_b.get(name))
    if differ or rest_a != rest_b:
        sys.exit(f"same_lef: {first} and {second} differ: pins {differ[:5]}"
                 + ("" if rest_a == rest_b else ", and outside the pins"))
    print(f"same_lef: {len(pins_a)} pins and the outline equal")


if __name__ == "__main__":
    main()
