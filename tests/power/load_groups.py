#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# load_groups.py: full-load power by group at every corner
# ----------------------------------------------------------------------------

import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from power_groups import ReportError, clock_domains, group_of, read_instances, read_netlist  # noqa: E402
from tile_compare import (  # noqa: E402
    COLUMNS,
    TILE_PREFIX,
    TILES,
    Level,
    price,
    read_table_activity,
    signoff_figure,
    signoff_run,
    total_of,
)

ORDER = ["registers", "tree", "gates", "data", "mapping", "repair", "ports", "hold"]
PARTS = ["tile", "top", "slice"]


def main():
    parser = argparse.ArgumentParser(description="Tabulate full-load power by group at every corner.")
    parser.add_argument("--corner", nargs=4, action="append", required=True, metavar=("NAME", "TILE", "SLICE", "FULL"),
                        help="a corner with its runs: the tile alone on its case, the slice cell by cell, "
                             "and the slice's own power run")
    parser.add_argument("--typical", required=True, help="the corner of the tile's sign-off figure")
    parser.add_argument("--tile-netlist", required=True, type=pathlib.Path)
    parser.add_argument("--top-netlist", required=True, type=pathlib.Path)
    parser.add_argument("--tile-signoff", required=True, type=pathlib.Path, help="the tile's sign-off run")
    parser.add_argument("--case", required=True, help="the tile's full-load case, which sign-off must price")
    parser.add_argument("--period-ns", required=True, type=float)
    parser.add_argument("--tolerance-pct", required=True, type=float)
    parser.add_argument("--simulated", required=True)
    parser.add_argument("--wires", required=True)
    parser.add_argument("--report", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    frequency = 1e9 / arguments.period_ns
    checks = []

    def check(name, good, text):
        checks.append((name, good, text))

    def close(value, reference):
        return abs(value - reference) <= arguments.tolerance_pct / 100 * abs(reference)

    levels = {}
    try:
        tile_cells, tile_outputs, tile_loads = read_netlist(arguments.tile_netlist)
        top_cells, top_outputs, top_loads = read_netlist(arguments.top_netlist)
        tile_domain, tile_gates = clock_domains(tile_cells, tile_outputs, tile_loads, "clk")
        top_domain, top_gates = clock_domains(top_cells, top_outputs, top_loads, "clk")
        tile_figure = signoff_figure(arguments.tile_signoff)
        tile_run = signoff_run(arguments.tile_signoff)

        for corner, tile_folder, slice_folder, full_folder in arguments.corner:
            tile_folder, slice_folder = pathlib.Path(tile_folder), pathlib.Path(slice_folder)
            tile = price(read_instances(tile_folder / "instances.tsv"), read_table_activity(tile_folder / "activity.tsv"),
                         tile_domain, tile_gates, frequency)
            tile_total = total_of(tile_folder / "power.json")
            check(f"tile {corner}", tile.cells == len(tile_cells) and close(tile.total * 1e3, tile_total),
                  f"{tile.cells} cells of {len(tile_cells)}, {tile.total * 1e3:.3f} mW in the table, "
                  f"{tile_total:.3f} mW in its run")

            # Tile cells are grouped by the tile's clock tree, the top's by its own.
            slice_activity = read_table_activity(slice_folder / "activity.tsv")
            tiles = collections.defaultdict(Level)
            top = Level()
            whole = Level()
            for row in read_instances(slice_folder / "instances.tsv"):
                match = TILE_PREFIX.match(row["instance"])
                if match:
                    name = match.group(2)
                    group = group_of({"instance": name, "cell": row["cell"]}, tile_domain, tile_gates)
                    tiles[match.group(1)].add(row, group, slice_activity, name, frequency)
                else:
                    group = group_of(row, top_domain, top_gates)
                    top.add(row, group, slice_activity, row["instance"], frequency)
                whole.add(row, group, slice_activity, row["instance"], frequency)
            missing = [name for name in TILES if tiles[name].cells != len(tile_cells)]
            slice_total = total_of(slice_folder / "power.json")
            full_total = total_of(pathlib.Path(full_folder) / "power.json")
            check(f"slice {corner}", not missing and close(whole.total * 1e3, slice_total)
                  and close(whole.total * 1e3, full_total),
                  (f"{whole.total * 1e3:.3f} mW in the table, {slice_total:.3f} mW in its run, "
                   f"{full_total:.3f} mW in the slice's run at {corner}") if not missing else
                  "cells missing in " + ", ".join(missing))
            levels[corner] = {"tile": tile, "top": top, "slice": whole}
            if corner == arguments.typical:
                check("tile sign-off", close(tile.total * 1e3, tile_figure),
                      f"{tile.total * 1e3:.3f} mW at {corner} alone on sign-off's rates, {tile_figure:.3f} mW signed off")
        if arguments.typical not in levels:
            raise ReportError(f"no runs at {arguments.typical}, the corner of the sign-off figure")
    except (OSError, KeyError, ValueError, ReportError) as error:
        print(f"load_groups: {error}", file=sys.stderr)
        return 1

    case = re.search(r"(?:^|,)case=([^,]+)", tile_run)
    check("tile case", case is not None and case.group(1) == arguments.case,
          f"sign-off priced the tile on the run {tile_run}; the full-load case is {arguments.case}")
    verdict = "PASS" if all(good for _, good, _ in checks) else "FAIL"

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    corners = [corner for corner, *_ in arguments.corner]
    window = (pathlib.Path(arguments.corner[0][2]) / "window.txt").read_text().strip()
    lines = ["Full-load power by group and corner, mode func", "",
             f"{'tile':<10} eq_tile alone on sign-off's run {tile_run}, driven and loaded as in that run",
             f"{'top':<10} the top's own cells in the slice",
             f"{'slice':<10} {arguments.simulated}; {window}",
             f"{'wires':<10} {arguments.wires}", "",
             f"{'check':<16} {'verdict':<8} figures"]
    lines += [f"{name:<16} {'PASS' if good else 'FAIL':<8} {text}" for name, good, text in checks]

    heads = [f"{part} {corner}" for part in PARTS for corner in corners]
    lines += ["", f"{'group (mW)':<34}" + "".join(f"{head:>10}" for head in heads)]
    for key in ORDER:
        lines.append(f"{COLUMNS[key][0]:<34}" + "".join(
            f"{levels[corner][part].columns[key] * 1e3:10.3f}" for part in PARTS for corner in corners))
    others = [levels[corner][part].total - sum(levels[corner][part].columns.values())
              for part in PARTS for corner in corners]
    if any(abs(other) > 5e-7 for other in others):
        lines.append(f"{'cells of no group':<34}" + "".join(f"{other * 1e3:10.3f}" for other in others))
    lines.append(f"{'total':<34}" + "".join(
        f"{levels[corner][part].total * 1e3:10.3f}" for part in PARTS for corner in corners))

    lines += ["", f"LOAD GROUPS {verdict}"]
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
