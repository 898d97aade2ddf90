#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# idle_ratio.py: idle power against full load, with verdict
# ----------------------------------------------------------------------------

import argparse
import json
import pathlib
import sys

PARTS = ("internal", "switching", "leakage", "total")


def power_of(folder):
    """Milliwatts of every part, over all cell groups."""
    total = json.loads((folder / "power.json").read_text())["Total"]
    return {part: 1e3 * float(total[part]) for part in PARTS}


def annotated_pct(folder):
    """Share of the pins whose activity comes from the dump."""
    counts = {}
    for line in (folder / "annotation.rpt").read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            counts[words[0]] = int(words[1])
    total = sum(counts.values())
    return 100.0 * counts.get("vcd", 0) / total if total else 0.0


def main():
    parser = argparse.ArgumentParser(description="Compare idle power with full-load power.")
    parser.add_argument("--full", required=True, type=pathlib.Path, help="power folder of the full-load run")
    parser.add_argument("--idle", required=True, type=pathlib.Path, help="power folder of the idle run")
    parser.add_argument("--limit", required=True, type=float, help="largest idle share of full load, in percent")
    parser.add_argument("--corner", required=True, help="corner of the power runs")
    parser.add_argument("--simulated", required=True, help="what the two simulations cover")
    parser.add_argument("--wires", required=True, help="where the parasitics come from")
    parser.add_argument("--report", required=True, type=pathlib.Path, help="report to write")
    arguments = parser.parse_args()

    runs = {"full": arguments.full, "idle": arguments.idle}
    power = {name: power_of(folder) for name, folder in runs.items()}
    windows = {name: (folder / "window.txt").read_text().strip() for name, folder in runs.items()}
    clocks = (arguments.full / "clocks.txt").read_text().strip()
    share = 100.0 * power["idle"]["total"] / power["full"]["total"]
    verdict = "PASS" if share <= arguments.limit else "FAIL"

    lines = [
        f"Idle power against full load of shamal_eq, corner {arguments.corner}, mode func",
        "",
        f"{'simulated':<10} {arguments.simulated}",
        f"{'wires':<10} {arguments.wires}",
        f"{'clocks':<10} {clocks}",
        "",
        f"{'run':<6} {'internal mW':>12} {'switching mW':>13} {'leakage mW':>11} {'total mW':>10} "
        f"{'annotated':>10}   window",
    ]
    for name, folder in runs.items():
        values = power[name]
        lines.append(f"{name:<6} {values['internal']:12.3f} {values['switching']:13.3f} "
                     f"{values['leakage']:11.4f} {values['total']:10.3f} {annotated_pct(folder):9.1f}%   {windows[name]}")
    lines += [
        "",
        f"{'idle':<6} {share:.2f} % of full load, limit {arguments.limit:g} %   {verdict}",
        "",
        f"POWER {verdict}",
    ]
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
