#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# kit_cells.py: cell models in every threshold voltage flavor
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

# The kit ships its models in RVT only. The other flavors have the same
# function, so their modules are renamed copies. Every model file repeats the
# same primitives, which are kept once.
FLAVORS = ("L", "SL")
PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b[^\n]*\n", re.M | re.S)
MODULE_NAME = re.compile(r"_ASAP7_75t_R\b")


def main():
    parser = argparse.ArgumentParser(description="Write the kit's cell models for every flavor.")
    parser.add_argument("--models", required=True, help="folder of the kit's Verilog models")
    parser.add_argument("--output", required=True, help="Verilog file to write")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.models)
    sources = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        print(f"no RVT models in {folder}", file=sys.stderr)
        return 1

    primitives = {}
    modules = []
    for source in sources:
        text = source.read_text()
        for match in PRIMITIVE.finditer(text):
            name = match.group(0).split()[1]
            primitives.setdefault(name, match.group(0))
        modules.append(PRIMITIVE.sub("", text))

    # Taps and fillers have no ports and are modelled as empty modules.
    empty = folder / "empty.v"
    if empty.exists():
        modules.append(empty.read_text())

    with open(arguments.output, "w") as output:
        output.write("".join(primitives.values()))
        for text in modules:
            output.write(text)
            for flavor in FLAVORS:
                output.write(MODULE_NAME.sub(f"_ASAP7_75t_{flavor}", text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
