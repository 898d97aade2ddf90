#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# idle_hold.py: tile signals that change at idle, with verdict
# ----------------------------------------------------------------------------

import argparse
import collections
import pathlib
import re
import sys

# Clock nets toggle at idle by design; the idle clock check holds them
CLOCK = re.compile(r"(^|[._])(clk|clock|CLK|GCLK)($|[._\[])|_clk$|_clock$|int_fwire_clk")


def main():
    parser = argparse.ArgumentParser(description="List the tile signals that change in an idle run of the RTL.")
    parser.add_argument("--vcd", required=True, type=pathlib.Path, help="dump of the idle run, every level")
    parser.add_argument("--tiles", required=True, help="pattern of the tile scopes, such as idle_tb.dut.u_tile_")
    parser.add_argument("--report", required=True, type=pathlib.Path, help="report to write")
    arguments = parser.parse_args()

    names = collections.defaultdict(list)
    path = []
    checked = set()
    with arguments.vcd.open() as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                path.append(words[2])
            elif words[0] == "$upscope":
                path.pop()
            elif words[0] == "$var":
                scope = ".".join(path)
                if not scope.startswith(arguments.tiles):
                    continue
                local = ".".join(path[3:] + [words[4]]) if len(path) > 3 else words[4]
                if CLOCK.search(local):
                    continue
                names[words[3]].append(local)
                checked.add(local)
            elif words[0] == "$enddefinitions":
                break

        # The first time step gives the start values; every later change counts
        changes = collections.Counter()
        steps = 0
        for line in dump:
            if line.startswith("#"):
                steps += 1
                continue
            if steps < 2 or not line.strip() or line.startswith("$"):
                continue
            code = line.split()[1] if line[0] in "bBrR" else line[1:].strip()
            for local in names.get(code, ()):
                changes[local] += 1

    if not checked or steps < 2:
        sys.exit(f"idle_hold: no tile signal or no time step in {arguments.vcd}")

    lines = [f"Tile signals that change at idle, clock nets aside, {len(checked)} signals of every tile, "
             f"{steps} time steps", ""]
    for local, count in sorted(changes.items()):
        lines.append(f"{count:10d}  {local}")
    verdict = "PASS" if not changes else "FAIL"
    lines += ["", f"{len(changes)} signals change", "", f"IDLE HOLD {verdict}"]
    arguments.report.write_text("\n".join(lines) + "\n")
    print(f"idle hold: {len(checked)} tile signals, {len(changes)} change at idle"
          + (f", first {sorted(changes)[0]}" if changes else "") + f"  IDLE HOLD {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
