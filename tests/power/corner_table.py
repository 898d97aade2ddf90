#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# corner_table.py: the slice's full-load, idle and leakage power by corner
# ----------------------------------------------------------------------------

import argparse
import json
import pathlib
import sys


def total_of(folder):
    """Total and leakage power of one run, in milliwatts."""
    path = folder / "power.json"
    total = json.loads(path.read_text())["Total"]
    figures = {part: 1e3 * float(total[part]) for part in ("total", "leakage")}
    if figures["total"] <= 0:
        raise ValueError(f"{path}: no power")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Tabulate the slice's power at each corner.")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "FULL", "IDLE"),
                        help="a corner with the power folders of its full-load and idle runs")
    parser.add_argument("--simulated", required=True)
    parser.add_argument("--wires", required=True)
    parser.add_argument("--report", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    lines = ["Power of shamal_eq by corner, mode func", "",
             f"{'simulated':<10} {arguments.simulated}",
             f"{'wires':<10} {arguments.wires}", "",
             f"{'corner':<7} {'full mW':>9} {'idle mW':>9} {'idle %':>7} {'leakage mW':>11} {'leakage at idle mW':>19}"]
    try:
        for name, full, idle in arguments.corner:
            full_power = total_of(pathlib.Path(full))
            idle_power = total_of(pathlib.Path(idle))
            share = 100.0 * idle_power["total"] / full_power["total"]
            lines.append(f"{name:<7} {full_power['total']:9.2f} {idle_power['total']:9.2f} {share:7.2f} "
                         f"{full_power['leakage']:11.3f} {idle_power['leakage']:19.3f}")
    except (OSError, KeyError, ValueError) as error:
        print(f"corner_table: {error}", file=sys.stderr)
        return 1
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
