#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tile_compare.py: tile power in the slice against its bench
# ----------------------------------------------------------------------------

import argparse
import collections
import csv
import json
import pathlib
import re
import statistics
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from power_groups import ReportError, bus_name, clock_domains, group_of, read_instances, read_netlist  # noqa: E402

TILES = [f"u_tile_r{row}_c{column}" for row in range(4) for column in range(4)]
TILE_PREFIX = re.compile(r"^(u_tile_r\d_c\d)/(.*)$")

# Columns of the group tables, each a set of power_groups' groups
COLUMNS = {
    "registers": ("registers",),
    "gates": ("clock gates",),
    "tree": ("clock tree",),
    "data": ("data logic",),
    "mapping": ("buffers and inverters of mapping",),
    "repair": ("repair buffers and rebuilt logic",),
    "ports": ("port buffers",),
    "hold": ("hold cells and buffers",),
}

# Tile inputs whose activity is compared, with the figure that describes them
PORTS = [
    ("sample_valid_in", "duty"), ("sample_in[]", "toggles"),
    ("coef_wr_in", "duty"), ("coef_index_in[]", "toggles"), ("coef_value_in[]", "toggles"),
    ("grad_rd_in", "duty"), ("grad_index_in[]", "toggles"), ("grad_en_in", "duty"),
    ("grad_sum_in[]", "toggles"), ("grad_seen_in", "duty"), ("result_in[]", "toggles"), ("rst", "duty"),
]
BY_TILE = [("coef_value_in[]", "toggles"), ("grad_sum_in[]", "toggles"), ("grad_seen_in", "duty"),
           ("result_in[]", "toggles"), ("sample_out[]", "toggles")]

# Rates of the tile's sign-off case that must match every tile in the slice
CASE_PORTS = [
    ("words", "sample_valid_in", "duty", "a cycle"),
    ("writes", "coef_wr_in", "duty", "a cycle"),
    ("reads", "grad_rd_in", "duty", "a cycle"),
    ("sample bus", "sample_in[]", "toggles", "toggles a bit and cycle"),
]


def column_of(group):
    if group is None or group == "hardened tiles":
        return None
    for column, names in COLUMNS.items():
        if any(group.startswith(name) for name in names):
            return column
    raise ReportError(f"no column for the group {group}")


def read_signoff_activity(path):
    """Rate per second and duty of each pin, from the sign-off command's activity file."""
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as channel:
        for line in channel:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise ReportError(f"{path}: no pin activity")
    return activity


def read_table_activity(path):
    """Rate per second and duty of each pin, from power_tables.tcl's activity table."""
    activity = {}
    with open(path) as channel:
        for row in csv.DictReader(channel, delimiter="\t"):
            if row["per_second"]:
                activity[row["pin"]] = (float(row["per_second"]), float(row["duty"]))
    if not activity:
        raise ReportError(f"{path}: no pin activity")
    return activity


def total_of(path):
    return 1e3 * float(json.loads(pathlib.Path(path).read_text())["Total"]["total"])


def signoff_figure(folder, figure="power_mw"):
    return float(json.loads((folder / "report.json").read_text())["figures"][figure])


def signoff_run(folder):
    """The bench run on which a passed sign-off power check priced the level."""
    check = json.loads((folder / "report.json").read_text())["checks"]["power"]
    if check["status"] != "pass":
        raise ReportError(f"{folder}/report.json: the power check did not pass ({check['status']})")
    for item in check["items"]:
        match = re.search(r" on the run (.+), mode \S+, corner \S+$", item["text"])
        if item["name"] == "total" and match:
            return match.group(1)
    raise ReportError(f"{folder}/report.json: the power check names no run")


class Level:
    """One copy of a level: its power by column and its register groups."""

    def __init__(self):
        self.cells = 0
        self.total = 0.0
        self.columns = collections.Counter()
        self.registers = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        self.gates = collections.defaultdict(lambda: [0, 0.0])

    def add(self, row, group, activity, name, frequency):
        watts = float(row["total_w"])
        self.cells += 1
        self.total += watts
        column = column_of(group)
        if column is None:
            return
        self.columns[column] += watts
        cell = row["cell"]
        if group == "registers":
            register = self.registers[bus_name(name)]
            register[0] += 1
            register[1] += watts
            register[2] += activity.get(f"{row['instance']}.CLK", (0.0, 0.0))[0] / 2 / frequency
            register[3] += max(activity.get(f"{row['instance']}.Q", (0.0, 0.0))[0],
                               activity.get(f"{row['instance']}.QN", (0.0, 0.0))[0]) / frequency
        elif cell.startswith("ICG"):
            gate = self.gates[bus_name(name)]
            gate[0] += 1
            gate[1] += activity.get(f"{row['instance']}.GCLK", (0.0, 0.0))[0] / 2 / frequency


def price(rows, activity, domain, gates, frequency):
    level = Level()
    for row in rows:
        level.add(row, group_of(row, domain, gates), activity, row["instance"], frequency)
    return level


def port_figure(activity, prefix, port, kind, frequency):
    """Mean toggles per bit and cycle, or duty, of a tile input."""
    if port.endswith("[]"):
        base = port[:-2]
        values = [value for name, value in activity.items() if re.fullmatch(re.escape(prefix + base) + r"\[\d+\]", name)]
    else:
        values = [activity[prefix + port]] if prefix + port in activity else []
    if not values:
        return None
    if kind == "duty":
        return statistics.mean(duty for _, duty in values)
    return statistics.mean(rate for rate, _ in values) / frequency


def spread(values):
    return min(values), statistics.mean(values), max(values)


def main():
    parser = argparse.ArgumentParser(description="Split the slice's gate-level power by tile and group against the tile's bench.")
    parser.add_argument("--tile-netlist", required=True, type=pathlib.Path)
    parser.add_argument("--top-netlist", required=True, type=pathlib.Path)
    parser.add_argument("--tile-signoff", required=True, type=pathlib.Path, help="the tile's sign-off run")
    parser.add_argument("--top-signoff", required=True, type=pathlib.Path, help="the top's sign-off run")
    parser.add_argument("--bench", required=True, type=pathlib.Path, help="the tile alone on its bench's rates")
    parser.add_argument("--alone", required=True, type=pathlib.Path, help="folder of the tiles alone on the slice's dump")
    parser.add_argument("--slice", required=True, type=pathlib.Path, help="the flat slice's run, cell by cell")
    parser.add_argument("--slice-instances", required=True, type=pathlib.Path)
    parser.add_argument("--full", required=True, type=pathlib.Path, help="power.json of the idle check's full-load run")
    parser.add_argument("--period-ns", required=True, type=float)
    parser.add_argument("--tolerance-pct", required=True, type=float)
    parser.add_argument("--case", required=True, help="the tile's full-load case, which sign-off must price")
    parser.add_argument("--rate-tolerance-pct", required=True, type=float,
                        help="largest difference of a rate of the case from any tile's in the slice")
    parser.add_argument("--power-tolerance-pct", required=True, type=float,
                        help="largest difference of sign-off's figure from the mean tile alone on the slice's dump")
    parser.add_argument("--report", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    frequency = 1e9 / arguments.period_ns
    checks = []

    def check(name, good, text):
        checks.append((name, good, text))

    def close(value, reference):
        return abs(value - reference) <= arguments.tolerance_pct / 100 * abs(reference)

    try:
        tile_cells, tile_outputs, tile_loads = read_netlist(arguments.tile_netlist)
        top_cells, top_outputs, top_loads = read_netlist(arguments.top_netlist)
        tile_domain, tile_gates = clock_domains(tile_cells, tile_outputs, tile_loads, "clk")
        top_domain, top_gates = clock_domains(top_cells, top_outputs, top_loads, "clk")
        tile_figure = signoff_figure(arguments.tile_signoff)
        tile_run = signoff_run(arguments.tile_signoff)
        top_figure = signoff_figure(arguments.top_signoff)
        top_tiles_figure = signoff_figure(arguments.top_signoff, "macro_power_mw")

        # Sign-off: the tile on its bench, the top's own cells on the slice's workload
        bench_ports = read_signoff_activity(arguments.tile_signoff / "activity/activity.tcl")
        bench = price(read_instances(arguments.tile_signoff / "power/instances.tsv"), bench_ports,
                      tile_domain, tile_gates, frequency)
        top_rows = read_instances(arguments.top_signoff / "power/instances.tsv")
        own_rows = [row for row in top_rows if row["cell"] != "eq_tile"]
        signoff_top = price(own_rows, read_signoff_activity(arguments.top_signoff / "activity/activity.tcl"),
                            top_domain, top_gates, frequency)
        hardened = len(top_rows) - len(own_rows)

        # The tile alone on its bench's rates, as the layout tool prices it
        bench_alone = total_of(arguments.bench / "power.json")

        # Each tile alone on its scope of the slice's dump
        alone = {}
        for tile in TILES:
            folder = arguments.alone / tile
            rows = read_instances(folder / "instances.tsv")
            alone[tile] = price(rows, read_table_activity(folder / "activity.tsv"), tile_domain, tile_gates, frequency)
            figure = total_of(folder / "power.json")
            check(f"alone {tile}", alone[tile].cells == len(tile_cells) and close(alone[tile].total * 1e3, figure),
                  f"{alone[tile].cells} cells of {len(tile_cells)}, {alone[tile].total * 1e3:.3f} mW "
                  f"against {figure:.3f} mW in its power.json")

        # The flat slice, cell by cell
        slice_activity = read_table_activity(arguments.slice / "activity.tsv")
        slice_rows = read_instances(arguments.slice_instances)
    except (OSError, KeyError, ValueError, ReportError) as error:
        print(f"tile_compare: {error}", file=sys.stderr)
        return 1

    # Tile cells are grouped by the tile's clock tree, the top's by its own.
    tiles = collections.defaultdict(Level)
    top = Level()
    for row in slice_rows:
        match = TILE_PREFIX.match(row["instance"])
        if match:
            name = match.group(2)
            group = group_of({"instance": name, "cell": row["cell"]}, tile_domain, tile_gates)
            tiles[match.group(1)].add(row, group, slice_activity, name, frequency)
        else:
            top.add(row, group_of(row, top_domain, top_gates), slice_activity, row["instance"], frequency)

    # ------------------------------------------------------------------------
    # Checks
    # ------------------------------------------------------------------------

    check("bench table", close(bench.total * 1e3, tile_figure),
          f"{bench.total * 1e3:.3f} mW in the tile's sign-off table, {tile_figure:.3f} mW signed off")
    check("bench alone", close(bench_alone, tile_figure),
          f"{bench_alone:.3f} mW for the tile alone on its bench's rates, {tile_figure:.3f} mW signed off")
    # The top's sign-off counts each tile at the figure of the tile's run that
    # it was given, which the tile's present run may have replaced.
    top_tile = top_tiles_figure / hardened if hardened else 0.0
    check("top table", hardened == len(TILES) and close(signoff_top.total * 1e3 + top_tiles_figure, top_figure),
          f"{signoff_top.total * 1e3:.3f} mW of own cells and {hardened} tiles at {top_tile:.3f} mW "
          f"give {signoff_top.total * 1e3 + top_tiles_figure:.2f} mW, {top_figure:.2f} mW signed off")
    signoff_slice = signoff_top.total * 1e3 + hardened * tile_figure
    notes = []
    if not close(top_tile, tile_figure):
        notes.append(f"The top's sign-off counts each tile at {top_tile:.3f} mW, the tile's sign-off run gives "
                     f"{tile_figure:.3f} mW; with it the top's sign-off would give {signoff_slice:.2f} mW.")
    missing = [tile for tile in TILES if tiles[tile].cells != len(tile_cells)]
    check("slice tiles", not missing,
          "every tile holds all of its " + str(len(tile_cells)) + " cells" if not missing else
          "cells missing in " + ", ".join(f"{tile} ({tiles[tile].cells})" for tile in missing))
    flat_total = top.total * 1e3 + sum(tiles[tile].total for tile in TILES) * 1e3
    slice_total = total_of(arguments.slice / "power.json")
    full_total = total_of(arguments.full)
    check("slice table", close(flat_total, slice_total) and close(flat_total, full_total),
          f"{flat_total:.3f} mW in the table, {slice_total:.3f} mW in its run, {full_total:.3f} mW in the idle check's run")

    # Sign-off's case against the slice
    case = re.search(r"(?:^|,)case=([^,]+)", tile_run)
    check("case run", case is not None and case.group(1) == arguments.case,
          f"sign-off priced the tile on the run {tile_run}; the full-load case is {arguments.case}")
    for label, port, kind, unit in CASE_PORTS:
        figure = port_figure(bench_ports, "", port, kind, frequency)
        values = [port_figure(slice_activity, f"{tile}/", port, kind, frequency) for tile in TILES]
        if figure is None or None in values:
            check(f"case {label}", False, f"{port} is missing from sign-off's activity or from a tile's in the slice")
            continue
        apart = max(abs(figure - value) / value if value else float("inf") for value in values)
        check(f"case {label}", apart <= arguments.rate_tolerance_pct / 100,
              f"{figure:.3f} {unit} on the case, {min(values):.3f} to {max(values):.3f} in the 16 tiles, "
              f"at most {100 * apart:.2f}% apart (limit {arguments.rate_tolerance_pct:g}%)")
    mean_alone = statistics.mean(alone[tile].total for tile in TILES) * 1e3
    apart = (tile_figure - mean_alone) / mean_alone
    check("case power", abs(apart) <= arguments.power_tolerance_pct / 100,
          f"{tile_figure:.3f} mW signed off on the case, {mean_alone:.3f} mW for the mean tile alone "
          f"on the slice's dump, {100 * apart:+.2f}% (limit {arguments.power_tolerance_pct:g}%)")
    verdict = "PASS" if all(good for _, good, _ in checks) else "FAIL"

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    def mw(value):
        return f"{value * 1e3:8.3f}"

    lines = ["Tile power in the gate-level slice against the tile's own sign-off run, TT, mode func", "",
             f"{'check':<18} {'verdict':<8} figures"]
    lines += [f"{name:<18} {'PASS' if good else 'FAIL':<8} {text}" for name, good, text in checks]
    lines += [""] + notes if notes else []

    # Totals by tile
    lines += ["", "1 Power by tile (mW). 'alone' is the tile netlist priced by itself, driven and loaded as in",
              "its sign-off run, on its own scope of the slice's dump.", "",
              f"{'tile':<14} {'bench':>8} {'alone':>8} {'slice':>8} {'activity':>9} {'context':>8} {'in all':>8}"]
    for tile in TILES:
        lines.append(f"{tile:<14} {mw(bench.total)} {mw(alone[tile].total)} {mw(tiles[tile].total)} "
                     f"{mw(alone[tile].total - bench.total):>9} {mw(tiles[tile].total - alone[tile].total)} "
                     f"{mw(tiles[tile].total - bench.total)}")
    tile_sum = sum(tiles[tile].total for tile in TILES)
    alone_sum = sum(alone[tile].total for tile in TILES)
    lines.append(f"{'16 tiles':<14} {mw(16 * bench.total)} {mw(alone_sum)} {mw(tile_sum)} "
                 f"{mw(alone_sum - 16 * bench.total):>9} {mw(tile_sum - alone_sum)} {mw(tile_sum - 16 * bench.total)}")
    lines.append(f"{'top own cells':<14} {mw(signoff_top.total)} {'':>8} {mw(top.total)} {'':>9} {'':>8} "
                 f"{mw(top.total - signoff_top.total)}")
    lines.append(f"{'slice':<14} {signoff_slice:8.3f} {'':>8} {flat_total:8.3f} {'':>9} {'':>8} {flat_total - signoff_slice:8.3f}")

    # Groups by tile
    names = list(COLUMNS)
    lines += ["", "2 Power by group (mW): the tile's bench, every tile in the slice, the top's own cells.", "",
              f"{'':<22}" + "".join(f"{name:>10}" for name in names) + f"{'total':>10}"]

    def group_line(label, level):
        return f"{label:<22}" + "".join(f"{level.columns[name] * 1e3:10.3f}" for name in names) + f"{level.total * 1e3:10.3f}"

    lines.append(group_line("bench", bench))
    mean_alone = Level()
    for tile in TILES:
        for name in names:
            mean_alone.columns[name] += alone[tile].columns[name] / len(TILES)
        mean_alone.total += alone[tile].total / len(TILES)
    lines.append(group_line("alone, mean of 16", mean_alone))
    for tile in TILES:
        lines.append(group_line(tile, tiles[tile]))
    mean_slice = Level()
    for tile in TILES:
        for name in names:
            mean_slice.columns[name] += tiles[tile].columns[name] / len(TILES)
        mean_slice.total += tiles[tile].total / len(TILES)
    lines.append(group_line("slice, mean of 16", mean_slice))
    lines.append(f"{'slice - bench':<22}" + "".join(f"{(mean_slice.columns[name] - bench.columns[name]) * 1e3:10.3f}"
                                                  for name in names) + f"{(mean_slice.total - bench.total) * 1e3:10.3f}")
    lines.append(group_line("top own, sign-off", signoff_top))
    lines.append(group_line("top own, slice", top))

    # Register groups
    lines += ["", "3 Tile registers by group: power (mW), clock edges and output changes per bit and cycle,",
              "bench against the mean of the 16 tiles in the slice, with the spread of the slice's power.", "",
              f"{'registers':<28} {'bits':>5} {'bench':>7} {'edges':>6} {'changes':>7}   "
              f"{'slice':>7} {'edges':>6} {'changes':>7}   {'min':>6} {'max':>6}"]
    order = sorted(bench.registers, key=lambda name: -bench.registers[name][1])
    for name in order:
        bits, watts, edges, changes = bench.registers[name]
        if watts < 5e-6:
            continue
        in_slice = [tiles[tile].registers[name] for tile in TILES]
        low, mean, high = spread([entry[1] for entry in in_slice])
        slice_edges = statistics.mean(entry[2] for entry in in_slice) / bits
        slice_changes = statistics.mean(entry[3] for entry in in_slice) / bits
        lines.append(f"{name:<28} {bits:>5} {watts * 1e3:7.3f} {edges / bits:6.2f} {changes / bits:7.2f}   "
                     f"{mean * 1e3:7.3f} {slice_edges:6.2f} {slice_changes:7.2f}   {low * 1e3:6.3f} {high * 1e3:6.3f}")
    top_registers = sorted(top.registers.items(), key=lambda item: -item[1][1])[:12]
    lines += ["", "The top's largest register groups, sign-off against the slice:", "",
              f"{'registers':<40} {'bits':>5} {'sign-off':>8} {'edges':>6} {'changes':>7}   {'slice':>7} {'edges':>6} {'changes':>7}"]
    for name, (bits, watts, edges, changes) in top_registers:
        other = signoff_top.registers.get(name, [bits, 0.0, 0.0, 0.0])
        lines.append(f"{name:<40} {bits:>5} {other[1] * 1e3:8.3f} {other[2] / bits:6.2f} {other[3] / bits:7.2f}   "
                     f"{watts * 1e3:7.3f} {edges / bits:6.2f} {changes / bits:7.2f}")

    # Clock gates
    lines += ["", "4 Tile clock gates: share of cycles open, bench against the slice's 16 tiles.", "",
              f"{'gate':<34} {'cells':>5} {'bench':>6} {'min':>6} {'mean':>6} {'max':>6}"]
    for name in sorted(bench.gates):
        cells, open_edges = bench.gates[name]
        low, mean, high = spread([tiles[tile].gates[name][1] / cells for tile in TILES])
        lines.append(f"{name:<34} {cells:>5} {open_edges / cells:6.2f} {low:6.2f} {mean:6.2f} {high:6.2f}")

    # Tile inputs
    lines += ["", "5 Tile inputs: duty of a control input, or toggles per bit and cycle of a bus, bench against",
              "the slice's 16 tiles.", "",
              f"{'input':<18} {'figure':<8} {'bench':>6} {'min':>6} {'mean':>6} {'max':>6}"]
    for port, kind in PORTS:
        reference = port_figure(bench_ports, "", port, kind, frequency)
        values = [value for tile in TILES if (value := port_figure(slice_activity, f"{tile}/", port, kind, frequency)) is not None]
        if reference is None or len(values) != len(TILES):
            lines.append(f"{port:<18} {kind:<8} not in both runs")
            continue
        low, mean, high = spread(values)
        lines.append(f"{port:<18} {kind:<8} {reference:6.3f} {low:6.3f} {mean:6.3f} {high:6.3f}")
    lines += ["", "Ports that differ between the tiles of the slice, by tile; '--' is an output that drives nothing.", "",
              f"{'tile':<14}" + "".join(f"{port.rstrip('[]'):>15}" for port, _ in BY_TILE)]
    for tile in TILES:
        figures = [port_figure(slice_activity, f"{tile}/", port, kind, frequency) for port, kind in BY_TILE]
        lines.append(f"{tile:<14}" + "".join(f"{value:15.3f}" if value is not None else f"{'--':>15}" for value in figures))

    lines += ["", f"POWER TILES {verdict}"]
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
