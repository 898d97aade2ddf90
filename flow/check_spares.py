#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spares.py: spare clusters of a layout against the plan
# ----------------------------------------------------------------------------

import argparse
import collections
import math
import re
import sys

Component = collections.namedtuple("Component", "name master x y")
Macro = collections.namedtuple("Macro", "kind width height inputs outputs")
SPARE = re.compile(r"^spare_c(\d+)_r(\d+)_s(\d+)_([a-z][a-z0-9]*)_(\d+)$")


class CheckError(Exception):
    pass


# ============================================================================
# DEF and LEF reading
# ============================================================================

def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise CheckError(f"no {name} section in the DEF")
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise CheckError(f"{path}: no units")
    units = int(units.group(1))

    components = {}
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not placed:
            raise CheckError(f"{path}: component {words[1]} is not placed")
        components[words[1]] = Component(words[1], words[2], int(placed.group(1)) / units,
                                         int(placed.group(2)) / units)

    pins = collections.defaultdict(list)
    for statement in section(text, "NETS"):
        net = statement.split()[1]
        # Pins stand before the first property; wiring points come after.
        connections = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", connections):
            pins[net].append((instance, pin))
    return components, pins


def read_macros(paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            kind = re.search(r"^\s*CLASS (\w+(?: \w+)?)", body, re.M)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            inputs, outputs = [], []
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                if direction and direction.group(1) == "INPUT":
                    inputs.append(pin.group(1))
                elif direction and direction.group(1) == "OUTPUT":
                    outputs.append(pin.group(1))
            macros[match.group(1)] = Macro(kind.group(1) if kind else "", float(size.group(1)) if size else 0.0,
                                           float(size.group(2)) if size else 0.0, inputs, outputs)
    return macros


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def item(self, passed, name, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name:<18} {detail}")
        if not passed:
            self.failures += 1


def center(component, macros):
    macro = macros[component.master]
    return component.x + macro.width / 2, component.y + macro.height / 2


def check(arguments, report):
    components, nets = read_def(arguments.def_file)
    macros = read_macros(arguments.lef)
    unknown = sorted({component.master for component in components.values() if component.master not in macros})
    if unknown:
        raise CheckError(f"no LEF for {', '.join(unknown[:3])}")

    kinds = {}
    for entry in arguments.kinds.split():
        kind, master, count = entry.split(":")
        kinds[kind] = (master, int(count))
    kinds["tie"] = (arguments.tie, arguments.tie_count)
    columns, rows = (int(value) for value in arguments.grid.split())

    # Clusters by name
    # Spares that a change has put to use leave their cluster's count, pins
    # and reach, and every one that the change names must be found.
    used = set()
    if arguments.used:
        with open(arguments.used) as used_file:
            used = {line.split()[0] for line in used_file if line.strip() and not line.startswith("#")}
    clusters = collections.defaultdict(lambda: collections.defaultdict(list))
    in_use = collections.defaultdict(lambda: collections.defaultdict(int))
    strays = []
    for component in components.values():
        if not component.name.startswith("spare_"):
            continue
        match = SPARE.match(component.name)
        if not match or match.group(4) not in kinds:
            strays.append(component.name)
            continue
        column, row, part, kind = int(match.group(1)), int(match.group(2)), int(match.group(3)), match.group(4)
        if column >= columns or row >= rows:
            strays.append(component.name)
            continue
        if component.name in used:
            in_use[(column, row, part)][kind] += 1
            continue
        clusters[(column, row, part)][kind].append(component)
    report.item(not strays, "names", f"{len(strays)} spare cells outside the naming or the grid {strays[:3]}")
    found = sum(count for members in in_use.values() for count in members.values())
    if arguments.used:
        report.item(found == len(used), "spares in use",
                    f"{found} of the {len(used)} spares that the change uses found and left out of the checks below")

    expected = columns * rows if arguments.every_square else None
    squares = len({key[:2] for key in clusters})
    report.item(bool(clusters) and (expected is None or squares == expected), "clusters",
                f"{len(clusters)} clusters in {squares} squares of the {columns} x {rows} grid"
                + (f", every one of {expected} expected" if expected is not None else ", one or more in each square with logic"))

    # Kinds and counts
    wrong = []
    for key, members in sorted(clusters.items()):
        for kind, (master, count) in kinds.items():
            cells = members.get(kind, [])
            left = count - in_use[key][kind]
            if len(cells) != left or any(cell.master != master for cell in cells):
                wrong.append(f"c{key[0]}_r{key[1]}_s{key[2]} {kind} {len(cells)}/{left}")
    total = sum(len(cells) for members in clusters.values() for cells in members.values())
    report.item(not wrong, "kinds", f"{total} cells, each cluster holds {', '.join(f'{c} {k}' for k, (m, c) in kinds.items())}"
                + (f"; wrong: {wrong[:4]}" if wrong else ""))

    # Pins: tied inputs, open outputs, clocked flops
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
    ties = {}
    for key, members in clusters.items():
        for tie in members.get("tie", []):
            output = macros[tie.master].outputs[0]
            net = pin_net.get((tie.name, output))
            if net:
                ties[net] = (key, tie.name)
    untied, foreign, loaded, unclocked = [], [], [], []
    for key, members in sorted(clusters.items()):
        for kind, cells in members.items():
            if kind == "tie":
                continue
            for cell in cells:
                macro = macros[cell.master]
                for pin in macro.inputs:
                    net = pin_net.get((cell.name, pin))
                    if pin == arguments.clock_pin and macro.kind == "CORE" and cell.master.startswith("SDF"):
                        driven = net and any(instance != cell.name and not instance.startswith("spare_")
                                             for instance, other in nets[net])
                        if not net or net in ties or not driven:
                            unclocked.append(f"{cell.name}/{pin}")
                        continue
                    if net not in ties:
                        untied.append(f"{cell.name}/{pin}")
                    elif ties[net][0] != key:
                        foreign.append(f"{cell.name}/{pin}")
                for pin in macro.outputs:
                    net = pin_net.get((cell.name, pin))
                    if net and len(nets[net]) > 1:
                        loaded.append(f"{cell.name}/{pin}")
    report.item(not untied and not foreign, "tied inputs",
                f"{len(untied)} spare inputs not on a tie net {untied[:3]}, {len(foreign)} on another cluster's {foreign[:3]}")
    report.item(not loaded, "open outputs", f"{len(loaded)} spare outputs connected {loaded[:3]}")
    report.item(not unclocked, "clocked flops", f"{len(unclocked)} spare flops without a clock net {unclocked[:3]}")

    fanout = {net: len(nets[net]) - 1 for net in ties}
    others = [net for net in ties if any(not instance.startswith("spare_c{}_r{}_s{}_".format(*ties[net][0]))
                                         for instance, pin in nets[net])]
    widest = max(fanout.values(), default=0)
    report.item(len(ties) == arguments.tie_count * len(clusters) and widest <= arguments.tie_fanout and not others,
                "tie fan-out", f"{len(ties)} tie nets, at most {widest} inputs each (limit {arguments.tie_fanout}),"
                f" {len(others)} reaching outside their cluster")

    # Cluster spread
    spread = 0.0
    for key, members in clusters.items():
        points = [center(cell, macros) for cells in members.values() for cell in cells]
        mean_x = sum(x for x, y in points) / len(points)
        mean_y = sum(y for x, y in points) / len(points)
        spread = max(spread, max(math.hypot(x - mean_x, y - mean_y) for x, y in points))
    report.item(spread <= arguments.spread, "cluster spread",
                f"every spare within {spread:.1f} um of its cluster's mean (limit {arguments.spread:g})")

    # Reach: every logic cell to the nearest spare of each kind
    logic = [center(component, macros) for component in components.values()
             if macros[component.master].kind == "CORE" and not component.name.startswith("spare_")
             and not component.master.startswith("TIE")]
    if not logic:
        raise CheckError("no logic cells in the DEF")
    worst = {}
    for kind in kinds:
        if kind == "tie":
            continue
        places = [center(cell, macros) for members in clusters.values() for cell in members.get(kind, [])]
        if not places:
            worst[kind] = math.inf
            continue
        far = 0.0
        for x, y in logic:
            far = max(far, min(math.hypot(x - px, y - py) for px, py in places))
        worst[kind] = far
    farthest = max(worst.values())
    report.item(farthest <= arguments.reach, "reach",
                f"{len(logic)} logic cells, each within {farthest:.1f} um of a spare of every kind"
                f" (limit {arguments.reach:g}; " + ", ".join(f"{kind} {value:.1f}" for kind, value in worst.items()) + ")")


def main():
    parser = argparse.ArgumentParser(description="Hold a layout's spare cells to the plan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--kinds", required=True, help="kind:cell:count ... of one cluster, ties aside")
    parser.add_argument("--tie", required=True)
    parser.add_argument("--tie-count", type=int, required=True)
    parser.add_argument("--tie-fanout", type=int, required=True)
    parser.add_argument("--grid", required=True, help="columns rows")
    parser.add_argument("--every-square", action="store_true", help="a cluster in every square of the grid")
    parser.add_argument("--reach", type=float, required=True, help="um from any logic cell to each kind")
    parser.add_argument("--spread", type=float, default=10.0, help="um from a cluster's mean to its cells")
    parser.add_argument("--clock-pin", default="CLK")
    parser.add_argument("--used", help="file whose lines start with the names of spares put to use")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    report = Report()
    try:
        check(arguments, report)
    except CheckError as error:
        report.item(False, "read", str(error))
    text = "\n".join(report.lines) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if report.failures or not report.lines else 0


if __name__ == "__main__":
    sys.exit(main())
