#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stream.py: GDS from the final DEF and the kit's cell layouts
# ----------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the kit's cell layouts.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed and filled DEF")
    parser.add_argument("--technology", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, for its vias")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
    parser.add_argument("--out", required=True, help="GDS file to write")
    arguments = parser.parse_args()

    # The technology file names its LEF relative to the DEF's folder, which
    # loses the vias without an error when the DEF lies elsewhere, so the
    # LEF is given by its full path.
    technology = db.Technology()
    technology.load(arguments.technology)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False

    # Cells take their layout from the kit's GDS, never from LEF geometry.
    config.macro_resolution_mode = 2
    config.macro_layout_files = [os.path.abspath(path) for path in arguments.cells]

    layout = db.Layout()
    layout.read(arguments.def_path, options)

    # A cell that no GDS file holds comes in empty.
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"stream: {len(tops)} top cells in the DEF")
    top = tops[0]
    empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if layout.cell(index).is_empty() or layout.cell(index).bbox().empty()})
    if empty:
        sys.exit(f"stream: {len(empty)} cells have no layout, first {empty[:5]}")

    layout.write(arguments.out)
    print(f"stream: {top.name} with {top.child_instances()} instances of "
          f"{sum(1 for _ in top.each_child_cell())} cells to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
