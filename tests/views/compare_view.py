#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_view.py: slice port timing against the slice's Liberty view
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

KINDS = ["setup", "hold", "output_max", "output_min", "insertion_max", "insertion_min"]

# Optimistic side of each clock-to-output kind: a late arc that reads early,
# or an early arc that reads late, since the chip's hold checks take the
# early one.
OPTIMISTIC_SIDE = {"output_max": -1, "output_min": +1}


class ViewError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================

TOKEN = re.compile(r'\s*(?:"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+))')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ViewError(f"unreadable Liberty near: {text[position:position + 60]!r}")
            return
        position = match.end()
        quoted, mark, word = match.groups()
        if quoted is not None:
            yield ("string", quoted)
        elif mark is not None:
            yield ("mark", mark)
        else:
            yield ("word", word)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    """Groups, simple attributes (name : value ;) and complex ones (name (values) ;)."""
    stream = list(tokens(text))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(stream):
        kind, value = stream[index]
        if kind == "mark" and value == "}":
            stack.pop()
            if not stack:
                raise ViewError("unbalanced braces")
            index += 1
            continue
        if kind == "mark":
            raise ViewError(f"unexpected {value!r}")
        name = value
        kind, value = stream[index + 1]
        if value == ":":
            attribute = stream[index + 2][1]
            stack[-1].attributes[name] = attribute
            index += 3
            if index < len(stream) and stream[index][1] == ";":
                index += 1
            continue
        if value != "(":
            raise ViewError(f"unexpected {value!r} after {name}")
        arguments = []
        index += 2
        while stream[index][1] != ")":
            if stream[index][1] != ",":
                arguments.append(stream[index][1])
            index += 1
        index += 1
        if index < len(stream) and stream[index][1] == "{":
            group = Group(name, arguments)
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
        else:
            stack[-1].attributes.setdefault(name, []).append(arguments)
            if index < len(stream) and stream[index][1] == ";":
                index += 1
    if len(stack) != 1:
        raise ViewError("unbalanced braces")
    return root


def numbers(text):
    return [float(value) for value in text.split(",")]


class Table:
    def __init__(self, group, templates):
        template = group.names[0] if group.names else "scalar"
        variables, indices = templates.get(template, ([], []))
        indices = list(indices)
        for number in (1, 2):
            own = group.attributes.get(f"index_{number}")
            if own:
                while len(indices) < number:
                    indices.append([])
                indices[number - 1] = numbers(own[0][0])
        rows = [numbers(row) for row in group.attributes.get("values", [[]])[0]]
        if not rows or len(rows) != (len(indices[0]) if len(variables) == 2 else 1):
            raise ViewError(f"table {group.kind} does not fit its template {template}")
        self.variables = variables
        self.indices = indices
        self.rows = rows

    def value(self, point):
        if not self.variables:
            return self.rows[0][0]
        coordinates = []
        for variable in self.variables:
            if variable not in point:
                raise ViewError(f"no value for table variable {variable}")
            coordinates.append(point[variable])
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.rows[0], coordinates[0])
        column = [interpolate(self.indices[1], row, coordinates[1]) for row in self.rows]
        return interpolate(self.indices[0], column, coordinates[0])


def interpolate(index, values, x):
    if len(index) != len(values):
        raise ViewError("table index and values differ in length")
    if len(index) == 1:
        return values[0]
    upper = 1
    while upper < len(index) - 1 and x > index[upper]:
        upper += 1
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def read_view(path, load):
    """{(port, kind, clock, edge): ps} and the view's port names."""
    with open(path) as source:
        library = parse(source.read())
    libraries = library.find("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: expected one library")
    library = libraries[0]
    unit = library.attributes.get("time_unit", "")
    if unit != "1ps":
        raise ViewError(f"{path}: time unit {unit!r}, expected 1ps")
    templates = {}
    for group in library.find("lu_table_template"):
        variables, indices = [], []
        for number in (1, 2, 3):
            variable = group.attributes.get(f"variable_{number}")
            if variable:
                variables.append(variable)
                indices.append(numbers(group.attributes[f"index_{number}"][0][0]))
        templates[group.names[0]] = (variables, indices)
    cells = library.find("cell")
    if len(cells) != 1:
        raise ViewError(f"{path}: expected one cell")

    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.find("pin"))

    # Data ports at zero slew, clocks at zero slew, outputs at the load
    point = {
        "related_pin_transition": 0.0,
        "constrained_pin_transition": 0.0,
        "input_net_transition": 0.0,
    }
    figures = {}
    ports = set()
    for pin in pins:
        port = pin.names[0]
        ports.add(port)

        # An output pin's own capacitance is its routed wire inside the slice,
        # where the load axis of its tables begins. A timer adds it to the
        # load outside, so the tables are read at the sum.
        own = {"rise": 0.0, "fall": 0.0}
        if pin.attributes.get("direction") == "output":
            for edge in own:
                own[edge] = float(pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance", 0)))
        arcs = defaultdict(list)
        for timing in pin.find("timing"):
            arcs[(timing.attributes.get("timing_type", "combinational"),
                  timing.attributes.get("related_pin", port))].append(timing)
        for (timing_type, clock), groups in arcs.items():
            kinds = arc_kinds(port, timing_type, groups)
            for timing, kind in zip(groups, kinds):
                if kind is None:
                    continue
                for table_kind, edge in (("rise_constraint", "rise"), ("fall_constraint", "fall"),
                                         ("cell_rise", "rise"), ("cell_fall", "fall")):
                    for table in timing.find(table_kind):
                        key = (port, kind, clock, edge)
                        if key in figures:
                            raise ViewError(f"{path}: {port} has two {kind} arcs for {clock} {edge}")
                        point["total_output_net_capacitance"] = load + own[edge]
                        figures[key] = Table(table, templates).value(point)
    return figures, ports


def arc_kinds(port, timing_type, groups):
    """The kind of each timing group of one type and related pin."""
    if timing_type == "setup_rising":
        return ["setup"] * len(groups)
    if timing_type == "hold_rising":
        return ["hold"] * len(groups)
    if timing_type == "max_clock_tree_path":
        return ["insertion_max"] * len(groups)
    if timing_type == "min_clock_tree_path":
        return ["insertion_min"] * len(groups)
    if timing_type == "rising_edge":
        # The early times of an output stand in the group with an sdf_cond,
        # the late ones in the group without.
        early = ["sdf_cond" in group.attributes for group in groups]
        if len(groups) == 1:
            return ["output_max"]
        if len(groups) != 2 or sum(early) != 1:
            raise ViewError(f"{port}: cannot tell the early and late clock-to-output arcs apart")
        return ["output_min" if flag else "output_max" for flag in early]
    return [None] * len(groups)


# ============================================================================
# Comparison
# ============================================================================

def read_slice(path):
    """{(port, kind, clock, edge): (ps, bound)} and the slice's ports."""
    figures = {}
    ports = set()
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != ["port", "kind", "clock", "edge", "ps", "bound"]:
            raise ViewError(f"{path}: unexpected header {header}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[1] not in KINDS + ["input", "output", "clock"] or fields[5] not in "01":
                raise ViewError(f"{path}:{number}: unreadable line {line.strip()!r}")
            port, kind, clock, edge, value, bound = fields
            try:
                figure = float(value)
            except ValueError:
                raise ViewError(f"{path}:{number}: unreadable figure {value!r}")
            if kind in ("input", "output", "clock"):
                ports.add(port)
            else:
                figures[(port, kind, clock, edge)] = (figure, bound == "1")
    if not ports:
        raise ViewError(f"{path}: no ports")
    return figures, ports


def same_layout(stamps):
    """The hashes of every file that two stamps share must agree."""
    hashes = []
    for path in stamps:
        files = {}
        with open(path) as stamp:
            for line in stamp:
                match = re.match(r"^([0-9a-f]{64})  (\S+)$", line.strip())
                if match:
                    files[match.group(2)] = match.group(1)
        if not files:
            raise ViewError(f"{path}: no file hashes")
        hashes.append(files)
    shared = set(hashes[0]) & set(hashes[1])
    differ = sorted(name for name in shared if hashes[0][name] != hashes[1][name])
    if differ:
        raise ViewError(f"the view and the slice were timed on different files: {', '.join(differ)}")


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser(description="Slice port timing against the slice's Liberty view")
    parser.add_argument("--ports", required=True, help="port figures of the slice session")
    parser.add_argument("--view", required=True, help="the slice's Liberty view of the same corner")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--load", type=float, required=True, help="output load of the slice session, fF")
    parser.add_argument("--limit", type=float, default=5.0, help="largest difference that passes, ps")
    parser.add_argument("--tolerance", type=float, default=1.0,
                        help="largest optimistic difference of clock-to-output that passes, ps")
    parser.add_argument("--stamps", nargs=2, help="input stamps of the view and of the slice session")
    parser.add_argument("--table", help="every figure, one line each")
    parser.add_argument("--report", help="copy of the printed result")
    arguments = parser.parse_args()

    lines = []

    def say(text=""):
        lines.append(text)
        print(text)

    def finish(verdict, count, faults):
        say(f"VIEWS {verdict} {arguments.corner}: {count} arcs, {faults} faults, limit {arguments.limit:g} ps")
        if arguments.report:
            with open(arguments.report, "w") as report:
                report.write("\n".join(lines) + "\n")
        return 0 if verdict == "PASS" else 1

    try:
        if arguments.stamps:
            same_layout(arguments.stamps)
        measured, ports = read_slice(arguments.ports)
        stated, view_ports = read_view(arguments.view, arguments.load)
    except (OSError, ViewError, IndexError, ValueError) as error:
        say(f"{arguments.corner}: {error}")
        return finish("FAIL", 0, 1)

    failures = []
    for port in sorted(ports - view_ports):
        failures.append(f"port {port} is missing from the view")
    for port in sorted(view_ports - ports):
        failures.append(f"the view has a port {port} that the slice lacks")
    for key in sorted(set(measured) - set(stated)):
        failures.append(f"{key[0]}: no {key[1]} arc for {key[2]} {key[3]} in the view")
    for key in sorted(set(stated) - set(measured)):
        if key[0] in ports:
            failures.append(f"{key[0]}: the view states {key[1]} for {key[2]} {key[3]}, the slice has none")

    rows = []
    for key in sorted(set(measured) & set(stated)):
        value, bound = measured[key]
        rows.append((key, value, stated[key], stated[key] - value, bound))

    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write("port\tkind\tclock\tedge\tslice_ps\tview_ps\tdifference_ps\tbound\n")
            for (port, kind, clock, edge), slice_value, view_value, difference, bound in rows:
                table.write(f"{port}\t{kind}\t{clock}\t{edge}\t{slice_value:.2f}\t{view_value:.2f}\t"
                            f"{difference:.2f}\t{int(bound)}\n")

    # Port groups, each shown by the bit and edge with the largest difference
    groups = {}
    for row in rows:
        (port, kind, clock, edge), _, _, difference, bound = row
        key = (group_of(port), kind, clock)
        count, worst, any_bound = groups.get(key, (0, None, False))
        if worst is None or abs(difference) > abs(worst[3]):
            worst = row
        groups[key] = (count + 1, worst, any_bound or bound)

    say(f"Slice ports against the slice's view at {arguments.corner}, outputs at {arguments.load:g} fF, in ps")
    say()
    say(f"{'group':<16} {'kind':<14} {'clock':<9} {'arcs':>5}  {'worst bit':<18} {'edge':<5} "
        f"{'slice':>9} {'view':>9} {'diff':>8}")
    order = sorted(groups.items(), key=lambda item: (KINDS.index(item[0][1]), item[0][0], item[0][2]))
    for (group, kind, clock), (count, worst, any_bound) in order:
        (port, _, _, edge), slice_value, view_value, difference, _ = worst
        note = "  bound" if any_bound else ""
        say(f"{group:<16} {kind:<14} {clock:<9} {count:>5}  {port:<18} {edge:<5} "
            f"{slice_value:>9.2f} {view_value:>9.2f} {difference:>+8.2f}{note}")
    say()

    # Arcs that a max or min delay of the constraints bounds in the slice are
    # shown but not judged, since a Liberty view cannot hold such a bound.
    judged = [row for row in rows if not row[4]]
    bound = [row for row in rows if row[4]]
    say("Largest difference by kind")
    overall = None
    for kind in KINDS:
        of_kind = [row for row in judged if row[0][1] == kind]
        if not of_kind:
            say(f"  {kind:<14} none")
            continue
        worst = max(of_kind, key=lambda row: abs(row[3]))
        (port, _, clock, edge), _, _, difference, _ = worst
        say(f"  {kind:<14} {difference:+8.2f}  {port} {clock} {edge} ({len(of_kind)} arcs)")
        if overall is None or abs(difference) > abs(overall[3]):
            overall = worst
    if overall is None:
        failures.append("no figure compared")
    else:
        (port, kind, clock, edge), _, _, difference, _ = overall
        say(f"  {'overall':<14} {difference:+8.2f}  {port} {kind} {clock} {edge}")
        if abs(difference) > arguments.limit:
            failures.append(f"largest difference {abs(difference):.2f} ps, over the limit of {arguments.limit:g} ps")
    if bound:
        ports_bound = sorted({row[0][0] for row in bound})
        worst = max(bound, key=lambda row: abs(row[3]))
        say(f"  {'bound':<14} {worst[3]:+8.2f}  {worst[0][0]} {worst[0][1]} {worst[0][2]} {worst[0][3]}"
            f" ({len(bound)} arcs of {', '.join(ports_bound)}, not judged)")
    say()

    # Clock-to-output must also stay within the tolerance on its optimistic
    # side, which the chip's own timing of the slice's links relies on.
    say(f"Most optimistic clock-to-output, tolerance {arguments.tolerance:g} ps")
    for kind, side in OPTIMISTIC_SIDE.items():
        of_kind = [row for row in judged if row[0][1] == kind]
        if not of_kind:
            say(f"  {kind:<14} none")
            continue
        worst = max(of_kind, key=lambda row: side * row[3])
        (port, _, clock, edge), _, _, difference, _ = worst
        say(f"  {kind:<14} {difference:+8.2f}  {port} {clock} {edge}")
        if side * difference > arguments.tolerance:
            failures.append(f"{kind}: {port} {clock} {edge} reads {abs(difference):.2f} ps "
                            f"{'early' if side < 0 else 'late'}, over the tolerance of {arguments.tolerance:g} ps")
    say()

    for failure in failures[:40]:
        say(f"  {failure}")
    if len(failures) > 40:
        say(f"  and {len(failures) - 40} more")
    return finish("FAIL" if failures else "PASS", len(rows), len(failures))


if __name__ == "__main__":
    sys.exit(main())
