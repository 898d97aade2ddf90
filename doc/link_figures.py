#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# link_figures.py: the slice-to-slice link figures of the integration notes
# ----------------------------------------------------------------------------
# Reads the worst port slacks of sign-off's timing of the routed slice in
# func mode at SS and FF, and gives the times at which the broadcast and
# ring outputs become valid and change, and until and from which the inputs
# are accepted, counted from the clock edge to which the port budgets refer.

import argparse
import sys

# Budgets of func mode at each speed grade (constraints/shamal_eq.sdc), in ps
GRADES = {
    "1125": ({"clk": 888.9, "ring_clk": 20000.0}, 489.0),
    "1200": ({"clk": 833.3, "ring_clk": 18720.0}, 459.0),
}
SETUP_UNCERTAINTY = 27.0
HOLD_UNCERTAINTY = 8.0
PERIOD = {}
OUTPUT_MAX = {}
INPUT_MAX = {}


def set_grade(grade):
    period, broadcast = GRADES[grade]
    PERIOD.update(period)
    OUTPUT_MAX.update({"bc_out": broadcast, "ring_out": 8000.0})
    INPUT_MAX.update({"bc_in": broadcast, "ring_in": 8000.0})


class FigureError(Exception):
    pass


def worst(path, delay, kinds, end=None, start=None):
    """Least slack in ps among the table's rows of these kinds and ends."""
    least = None
    with open(path) as channel:
        for line in channel:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 7 or fields[0] != "slack" or fields[1] != delay or fields[2] not in kinds:
                continue
            if end and not fields[5].startswith(end):
                continue
            if start and not fields[6].startswith(start):
                continue
            value = 1e3 * float(fields[4])
            if least is None or value < least:
                least = value
    if least is None:
        raise FigureError(f"{path}: no {delay} slack of {kinds} for {end or start}")
    return least


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, help="sign-off's timing folder of the slice")
    parser.add_argument("--report", required=True)
    parser.add_argument("--grade", choices=sorted(GRADES), default="1125")
    arguments = parser.parse_args()
    set_grade(arguments.grade)

    lines = ["Link figures of the routed slice, func mode, in ps from the clock edge of the budgets", ""]
    try:
        for corner in ("SS", "FF"):
            table = f"{arguments.timing}/func/{corner}/sta.tsv"
            clk_budget = PERIOD["clk"] - OUTPUT_MAX["bc_out"] - SETUP_UNCERTAINTY
            out_valid = clk_budget - worst(table, "max", ("output setup",), end="bc_out")
            in_latest = INPUT_MAX["bc_in"] + worst(table, "max", ("setup",), start="bc_in")
            out_change = HOLD_UNCERTAINTY + worst(table, "min", ("output hold",), end="bc_out")
            in_earliest = -worst(table, "min", ("hold",), start="bc_in")
            ring_budget = PERIOD["ring_clk"] - OUTPUT_MAX["ring_out"] - SETUP_UNCERTAINTY
            ring_valid = ring_budget - worst(table, "max", ("output setup",), end="ring_out")
            # ring_in feeds the first ring register alone; the worst path to
            # that register bounds the paths from ring_in
            ring_latest = INPUT_MAX["ring_in"] + worst(table, "max", ("setup",), end="u_ring_side.ring[0]$")
            ring_change = HOLD_UNCERTAINTY + worst(table, "min", ("output hold",), end="ring_out")
            ring_earliest = -worst(table, "min", ("hold",), start="ring_in")
            lines += [
                f"{corner}",
                f"  bc_out valid, latest            {out_valid:9.1f}",
                f"  bc_in accepted, latest          {in_latest:9.1f}",
                f"  left for wire and skew (setup)  {in_latest - out_valid:9.1f}",
                f"  bc_out change, earliest         {out_change:9.1f}",
                f"  bc_in change accepted, earliest {in_earliest:9.1f}",
                f"  lag allowed (hold)              {out_change - in_earliest:9.1f}",
                f"  ring_out valid, latest          {ring_valid:9.1f}",
                f"  ring_in accepted, latest, at least {ring_latest:6.1f}",
                f"  ring left for wire and skew, at least {ring_latest - ring_valid:4.1f}",
                f"  ring_out change, earliest       {ring_change:9.1f}",
                f"  ring_in change accepted, earliest {ring_earliest:7.1f}",
                f"  ring lag allowed (hold)         {ring_change - ring_earliest:9.1f}",
                "",
            ]
    except (OSError, ValueError, FigureError) as error:
        print(f"link_figures: {error}", file=sys.stderr)
        return 1
    with open(arguments.report, "w") as channel:
        channel.write("\n".join(lines))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
