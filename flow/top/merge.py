#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# merge.py: one copy of each kit cell in the slice GDS
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


def same_layout(first, second):
    layout = first.layout()
    for layer in layout.layer_indexes():
        mine = db.Region(first.begin_shapes_rec(layer))
        theirs = db.Region(second.begin_shapes_rec(layer))
        if not (mine ^ theirs).is_empty():
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description="Joins the tile's copies of kit cells to the slice's own.")
    parser.add_argument("--gds", required=True, help="slice GDS, rewritten in place")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)

    # Streaming the tile beside the kit's files renames the tile's copy of
    # each kit cell to NAME$1. A copy that is the same shape for shape takes
    # the name back: its instances point to the kit cell and it goes.
    joined = 0
    differing = []
    copies = [cell for cell in layout.each_cell() if re.search(r"\$\d+$", cell.name)]
    for copy in copies:
        original = layout.cell(re.sub(r"\$\d+$", "", copy.name))
        if original is None:
            continue
        if not same_layout(copy, original):
            differing.append(copy.name)
            continue
        # Each instance keeps its properties, which hold its name.
        for parent_index in list(copy.each_parent_cell()):
            parent = layout.cell(parent_index)
            arrays = [(instance.cell_inst, instance.prop_id) for instance in parent.each_inst()
                      if instance.cell_index == copy.cell_index()]
            for array, properties in arrays:
                array.cell_index = original.cell_index()
                parent.insert(array, properties)
        layout.delete_cell(copy.cell_index())
        joined += 1

    if differing:
        sys.exit(f"merge: {len(differing)} copies differ from the kit cell, first {differing[:5]}")
    layout.write(arguments.gds)
    print(f"merge: {joined} copies joined to the kit cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
