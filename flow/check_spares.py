#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spares.py: spare clusters of a layout against the plan
# ----------------------------------------------------------------------------

import argparse
import ast
import collections
import math
import operator
import os
import re
import sys

Component = collections.namedtuple("Component", "name master x y")
Macro = collections.namedtuple("Macro", "kind width height inputs outputs")
Form = collections.namedtuple("Form", "name rails near sources gates sinks")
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
# Gate forms
# ============================================================================

OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul, ast.FloorDiv: operator.floordiv,
             ast.Div: operator.floordiv, ast.USub: operator.neg}


def evaluate(node):
    if isinstance(node, ast.Constant) and isinstance(node.value, int):
        return node.value
    if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
        return OPERATORS[type(node.op)](evaluate(node.left), evaluate(node.right))
    if isinstance(node, ast.UnaryOp) and type(node.op) in OPERATORS:
        return OPERATORS[type(node.op)](evaluate(node.operand))
    raise ValueError


def for_rail(text, rail):
    def value(match):
        expression = match.group(1).replace("$r", str(rail))
        try:
            return str(evaluate(ast.parse(expression, mode="eval").body))
        except (SyntaxError, ValueError, ZeroDivisionError):
            raise CheckError(f"cannot evaluate %{{{match.group(1)}}}")
    return re.sub(r"%\{([^}]*)\}", value, text)


def read_form(path, kinds):
    rails, near, sources, gates, sinks = [], None, {}, [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "rails" and len(words) > 1:
                rails = words[1:]
            elif keyword == "near" and len(words) == 2:
                near = words[1]
            elif keyword == "source" and len(words) == 5 and words[4] in ("copies", "exact"):
                sources[words[1]] = (words[2], words[3], words[4])
            elif keyword == "gate" and len(words) >= 4:
                name, kind, inputs = words[1], words[2], words[3:]
                if kind not in kinds or kind == "tie":
                    raise CheckError(f"{path}:{number}: gate {name} of kind {kind}, which no cluster holds")
                known = set(sources) | {gate[0] for gate in gates}
                missing = [source for source in inputs if source not in known]
                if missing:
                    raise CheckError(f"{path}:{number}: gate {name} reads {missing[0]} before it is made")
                gates.append((name, kind, inputs))
            elif keyword == "sink" and len(words) == 4:
                sinks.append((words[1], words[2], words[3]))
            else:
                raise CheckError(f"{path}:{number}: cannot read \"{line.strip()}\"")
    if not rails or not near or not gates:
        raise CheckError(f"{path}: no rails, near registers or gates")
    return Form(os.path.splitext(os.path.basename(path))[0], rails, near, sources, gates, sinks)


def in_group(register, near):
    return register == near or register.startswith(near + "[") or register.startswith(near + ".")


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
    forms = [read_form(path, kinds) for path in arguments.form]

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
    # A grid cluster holds every kind, and a form's cluster one rail's
    # gates of the form, each with its ties.
    holdings = {"grid": {kind: count for kind, (master, count) in kinds.items()}}
    for form in forms:
        holdings[form.name] = dict(collections.Counter(kind for name, kind, inputs in form.gates))
        holdings[form.name]["tie"] = arguments.tie_count
    held_by = collections.defaultdict(list)
    wrong = []
    for key, members in sorted(clusters.items()):
        have = {kind: len(members.get(kind, [])) + in_use[key][kind] for kind in kinds}
        masters = all(cell.master == kinds[kind][0] for kind, cells in members.items() for cell in cells)
        match = [name for name, holding in holdings.items()
                 if masters and all(have[kind] == holding.get(kind, 0) for kind in kinds)]
        if match:
            held_by[match[0]].append(key)
        else:
            wrong.append(f"c{key[0]}_r{key[1]}_s{key[2]} " + " ".join(f"{kind} {count}" for kind, count in have.items() if count))
    total = sum(len(cells) for members in clusters.values() for cells in members.values())
    shapes = "; ".join(f"{len(held_by[name])} of {', '.join(f'{count} {kind}' for kind, count in holding.items() if count)}"
                       + ("" if name == "grid" else f" (one rail of {name})") for name, holding in holdings.items())
    report.item(not wrong, "kinds", f"{total} cells in clusters of {shapes}" + (f"; wrong: {wrong[:4]}" if wrong else ""))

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

    # Area share of the level's own cells, fill aside
    if arguments.share:
        low, high = arguments.share
        area = collections.Counter()
        for component in components.values():
            macro = macros[component.master]
            if macro.kind.startswith("CORE") and macro.kind != "CORE SPACER":
                area["spare" if component.name.startswith("spare_") else "other"] += macro.width * macro.height
        share = 100.0 * area["spare"] / (area["spare"] + area["other"])
        report.item(low <= share <= high, "area share",
                    f"spares {area['spare']:.2f} um2 of {area['spare'] + area['other']:.2f} um2 of own cells, fill aside,"
                    f" {share:.2f}% (limits {low:g} to {high:g}%)")

    for form in forms:
        check_form(form, components, nets, macros, clusters, arguments, report)


# Each gate of each rail takes a free spare of its kind within reach of the
# sources that it reads from the near registers, counted from the nearest
# pin of the net or of a copy behind buffers where the form allows copies,
# and within reach of the spares of the gates that it chains to. A greedy
# choice that places every gate proves the count; one that fails can miss a
# choice that exists, and that is reported as a failure.
def check_form(form, components, nets, macros, clusters, arguments, report):
    pin_net = {(instance, pin): net for net, pins in nets.items() for instance, pin in pins}
    registers = collections.defaultdict(list)
    for component in components.values():
        if "DF" in component.master and not component.name.startswith("spare_"):
            registers[re.sub(r"\$_.*$", "", component.name.replace("\\", ""))].append(component.name)

    def register_net(template, pin, rail):
        register = for_rail(template, rail)
        if len(registers.get(register, [])) != 1:
            raise CheckError(f"{form.name}: {register} is not one register of the layout")
        net = pin_net.get((registers[register][0], pin))
        if not net:
            raise CheckError(f"{form.name}: {register} has no net on {pin}")
        return register, net

    def places(net, copies):
        found, queue = [net], [net]
        while copies and queue:
            for instance, pin in nets[queue.pop(0)]:
                if instance == "PIN" or not components[instance].master.startswith("BUF"):
                    continue
                macro = macros[components[instance].master]
                for other in macro.inputs + macro.outputs:
                    copy = pin_net.get((instance, other))
                    if copy and copy not in found:
                        found.append(copy)
                        queue.append(copy)
        points = []
        for copy in found:
            loads = [pin for instance, pin in nets[copy] if instance != "PIN"
                     and pin in macros[components[instance].master].inputs and pin not in ("SI", "SE")]
            if copy == net or loads:
                points += [center(components[instance], macros) for instance, pin in nets[copy] if instance != "PIN"]
        return points

    def reach(point, anchor):
        return min(math.hypot(point[0] - x, point[1] - y) for x, y in anchor)

    free = collections.defaultdict(list)
    for members in clusters.values():
        for kind, cells in members.items():
            free[kind] += [(cell.name, center(cell, macros)) for cell in cells]
    taken = set()
    rail_need = collections.Counter(kind for name, kind, inputs in form.gates)
    need = collections.Counter({kind: count * len(form.rails) for kind, count in rail_need.items()})
    found = collections.Counter()
    group = set()
    farthest, short, lines = (0.0, "no gate"), [], []

    loads = collections.defaultdict(list)
    for name, kind, inputs in form.gates:
        for source in inputs:
            loads[source].append(name)
    for rail in form.rails:
        anchors = {}
        for name, (template, pin, mode) in form.sources.items():
            register, net = register_net(template, pin, rail)
            if in_group(register, form.near):
                anchors[name] = (register, places(net, mode == "copies"))
                group.add(register)
        for name, template, pin in form.sinks:
            register_net(template, pin, rail)
        if not anchors:
            raise CheckError(f"{form.name}: rail {rail} reads no register of {form.near}")

        # Gates beside the registers first, then outwards along the chain
        gates = {name: (kind, inputs) for name, kind, inputs in form.gates}
        order = [name for name, kind, inputs in form.gates if any(source in anchors for source in inputs)]
        for name in order:
            for neighbour in gates[name][1] + loads[name]:
                if neighbour in gates and neighbour not in order:
                    order.append(neighbour)
        order += [name for name in gates if name not in order]

        def place(pool):
            chosen, worst, missing = {}, (0.0, "no gate"), []
            for name in order:
                kind, inputs = gates[name]
                limits = [anchors[source] for source in inputs if source in anchors]
                limits += [(f"gate {other}", [chosen[other][1]]) for other in inputs + loads[name] if other in chosen]
                if not limits:
                    limits = list(anchors.values())
                best = None
                for spare, point in pool[kind]:
                    if spare in taken or spare in {value[0] for value in chosen.values()}:
                        continue
                    far = max((reach(point, points), label) for label, points in limits)
                    if far[0] <= arguments.reach and (best is None or (far[0], spare) < (best[0][0], best[1])):
                        best = (far, spare, point)
                if best is None:
                    missing.append(f"rail {rail} {name} ({kind})")
                    continue
                chosen[name] = (best[1], best[2])
                if best[0][0] >= worst[0]:
                    worst = (best[0][0], f"{name} on {best[1]} to {best[0][1]}")
            return chosen, worst, missing

        # One cluster that holds the whole copy, the nearest such, or else
        # gate by gate from every cluster
        trials = []
        for members in clusters.values():
            pool = {kind: [(cell.name, center(cell, macros)) for cell in cells if cell.name not in taken]
                    for kind, cells in members.items()}
            if all(len(pool.get(kind, [])) >= count for kind, count in rail_need.items()):
                chosen, worst, missing = place(pool)
                if not missing:
                    trials.append((worst[0], sorted(chosen.values())[0][0], chosen, worst))
        if trials:
            chosen, worst, missing = min(trials)[2], min(trials)[3], []
        else:
            chosen, worst, missing = place(free)
        short += missing
        for name, (spare, point) in chosen.items():
            taken.add(spare)
            found[gates[name][0]] += 1
            lines.append(f"{form.name} {rail} {name} {gates[name][0]} {spare}")
        report.item(len(chosen) == len(gates), f"form {form.name}",
                    f"rail {rail}: {len(chosen)} of {len(gates)} gates on spares, farthest {worst[0]:.1f} um"
                    f" ({worst[1]})")
        if worst[0] >= farthest[0]:
            farthest = (worst[0], f"rail {rail}")

    counts = ", ".join(f"{kind} {found[kind]}/{count}" for kind, count in need.items())
    report.item(not short, f"form {form.name}",
                f"{sum(found.values())} of {sum(need.values())} gates of {len(form.rails)} rails on free spares"
                f" ({counts}) within {arguments.reach:g} um of the sources they read from {len(group)} registers of"
                f" {form.near} and of the gates they chain to, farthest {farthest[0]:.1f} um ({farthest[1]})"
                + (f"; no spare for {short[:4]}" if short else ""))
    if arguments.form_list:
        with open(arguments.form_list, "a") as handle:
            handle.write("".join(line + "\n" for line in lines))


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
    parser.add_argument("--form", action="append", default=[], help="gate form whose spares must stand by its registers")
    parser.add_argument("--form-list", help="file for the spares that each form's gates take")
    parser.add_argument("--share", type=float, nargs=2, metavar=("LOW", "HIGH"),
                        help="percent of the own cells' area that spares may take")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    report = Report()
    if arguments.form_list:
        open(arguments.form_list, "w").close()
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
