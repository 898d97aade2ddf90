#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# idle_clocks.py: registers clocked at idle, with verdict
# ----------------------------------------------------------------------------

import argparse
import collections
import pathlib
import re
import sys

# Flop and latch masters of the kit; clock gates are not registers
REGISTER_MASTER = re.compile(r"^(S?DFF|SDF|DHL|DLL)\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def register_clocks(netlist, module):
    """Clock net of every register of one module, by instance name."""
    text = netlist.read_text()
    start = re.search(rf"^module\s+{module}\b", text, re.M)
    if not start:
        sys.exit(f"idle_clocks: no module {module} in {netlist}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    clocks = {}
    for match in INSTANCE.finditer(body):
        master, name = match.groups()
        if not REGISTER_MASTER.match(master):
            continue
        close = body.index(");", match.end())
        pin = re.search(r"\.CLK\((\\\S+ |[\w\[\]]+)\)", body[match.end():close])
        if not pin:
            sys.exit(f"idle_clocks: register {name} of {module} has no clock net")
        clocks[name.lstrip("\\").strip()] = pin.group(1).lstrip("\\").strip()
    if not clocks:
        sys.exit(f"idle_clocks: no register in {module}")
    return clocks


def group_of(name):
    """Register group: the name without bit and word indices."""
    if re.match(r"spare_\w+_flop_\d+$", name):
        return "spare_flops"
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def rising_edges(vcd, scopes, nets, begin, end):
    """Rising edges of the named nets in each scope, within [begin, end) ps."""
    wanted = {}
    path = []
    with vcd.open() as dump:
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
                name = words[4]
                if scope in scopes and name in nets:
                    wanted.setdefault(words[3], []).append((scope, name))
            elif words[0] == "$enddefinitions":
                break
        missing = [(scope, net) for scope in scopes for net in nets
                   if (scope, net) not in {pair for pairs in wanted.values() for pair in pairs}]
        if missing:
            sys.exit(f"idle_clocks: {len(missing)} clock nets missing from the dump, first {missing[0]}")
        value = {code: "x" for code in wanted}
        edges = collections.Counter()
        time = 0
        for line in dump:
            if line[0] == "#":
                time = int(line[1:])
                if time >= end:
                    break
                continue
            if line[0] in "01xXzZ":
                code = line[1:].strip()
                if code in value:
                    if line[0] == "1" and value[code] == "0" and time >= begin:
                        for pair in wanted[code]:
                            edges[pair] += 1
                    value[code] = line[0]
        if time < end:
            sys.exit(f"idle_clocks: the dump ends at {time} ps, before the window's end at {end} ps")
    return edges


def main():
    parser = argparse.ArgumentParser(description="List the registers clocked at idle and hold them to a list.")
    parser.add_argument("--vcd", required=True, type=pathlib.Path, help="dump of the idle run")
    parser.add_argument("--netlist", required=True, type=pathlib.Path, help="netlist of the module checked")
    parser.add_argument("--module", required=True, help="module whose registers are checked")
    parser.add_argument("--scope", required=True, action="append", help="dump scope of each instance")
    parser.add_argument("--allow", required=True, action="append",
                        help="register group allowed a clock at idle, or a pattern of such groups")
    parser.add_argument("--window", required=True, type=pathlib.Path, help="window.txt of the idle power run")
    parser.add_argument("--period-ps", required=True, type=float, help="core clock period")
    parser.add_argument("--report", required=True, type=pathlib.Path, help="report to write")
    arguments = parser.parse_args()

    window = re.match(r"(\d+) core cycles from ([\d.]+) us", arguments.window.read_text())
    if not window:
        sys.exit(f"idle_clocks: cannot read {arguments.window}")
    begin = round(float(window.group(2)) * 1e6)
    end = begin + round(int(window.group(1)) * arguments.period_ps)

    clocks = register_clocks(arguments.netlist, arguments.module)
    edges = rising_edges(arguments.vcd, set(arguments.scope), set(clocks.values()), begin, end)

    # Edges of each register group, summed over the instances
    groups = collections.defaultdict(lambda: [0, 0, 0])
    for name, net in clocks.items():
        group = groups[group_of(name)]
        for scope in arguments.scope:
            count = edges[(scope, net)]
            group[0] += 1
            group[1] += count > 0
            group[2] += count
    # Only * and ? are wildcards, since group names hold brackets
    patterns = [re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")
                for pattern in arguments.allow]

    def allowed(name):
        return any(pattern.match(name) for pattern in patterns)

    clocked = {name: counts for name, counts in groups.items() if counts[1]}
    unknown = [text for text, pattern in zip(arguments.allow, patterns)
               if not any(pattern.match(name) for name in groups)]
    barred = sorted(name for name in clocked if not allowed(name))

    lines = [
        f"Registers of {arguments.module} clocked at idle, {len(arguments.scope)} instances,"
        f" {window.group(1)} core cycles from {window.group(2)} us",
        "",
        f"{'group':40s} {'registers':>10s} {'clocked':>8s} {'edges':>10s}  allowed",
    ]
    for name in sorted(clocked):
        registers, count, total = clocked[name]
        lines.append(f"{name:40s} {registers:10d} {count:8d} {total:10d}  {'yes' if allowed(name) else 'no'}")
    lines.append("")
    lines.append(f"{len(groups)} register groups, {len(clocked)} clocked at idle")
    for name in unknown:
        lines.append(f"allowed group {name} matches no register group")
    for name in barred:
        lines.append(f"group {name} is clocked at idle")
    verdict = "PASS" if not unknown and not barred else "FAIL"
    lines.append("")
    lines.append(f"IDLE CLOCKS {verdict}")
    arguments.report.write_text("\n".join(lines) + "\n")
    print(f"{arguments.module}: " + " ".join(lines[-4 - len(unknown) - len(barred):]).replace("  ", " ").strip())
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
