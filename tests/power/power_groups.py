#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_groups.py: a level's power by group, from sign-off's power run
# ----------------------------------------------------------------------------
# Reads the per-instance power table and the activity that sign-off's power
# check wrote for a level, with the level's final netlist, and writes:
#   - power by group: clock tree (by the gate or root that feeds it), clock
#     gates, registers, data logic, buffers and inverters of mapping, port
#     buffers, repair buffers, hold cells, hardened tiles; leakage apart
#   - registers by group: count, power, clock edges and output changes per
#     cycle, and the share of clock edges after which a bit keeps its value
# The clock is the level's clk, at the period given.

import argparse
import collections
import csv
import re
import sys

OUTPUTS = {"Y", "GCLK", "QN", "Q", "CON", "SN"}


class ReportError(Exception):
    pass


def read_instances(path):
    with open(path) as channel:
        rows = list(csv.DictReader(channel, delimiter="\t"))
    needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
    if not rows or not needed <= set(rows[0]):
        raise ReportError(f"{path}: no power table with columns {sorted(needed)}")
    return rows


def read_activity(path):
    """Transitions per second and duty of each pin, as the power run set them."""
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as channel:
        for line in channel:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        raise ReportError(f"{path}: no pin activity")
    return activity


def read_netlist(path):
    """Cells, output nets and loads of a flat structural netlist."""
    with open(path) as channel:
        text = channel.read()
    cell_of = {}
    output_of = {}
    loads = collections.defaultdict(list)
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        cell_of[name] = cell
        for pin, value in re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?=,\s*\.|$)", body, re.S):
            nets = [net.strip() for net in value.strip().strip("{}").split(",") if net.strip()]
            for net in nets:
                if pin in OUTPUTS:
                    output_of[name] = net
                else:
                    loads[net].append(name)
    if not cell_of:
        raise ReportError(f"{path}: no cells")
    return cell_of, output_of, loads


def bus_name(name):
    name = re.sub(r"\$_.*", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def clock_domains(cell_of, output_of, loads, root):
    """Clock tree buffer -> the gate or root whose branch it sits in."""
    domain = {}
    gates = {}
    pending = [(root, "clock root")]
    seen = set()
    while pending:
        net, owner = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for load in loads.get(net, []):
            cell = cell_of[load]
            if cell.startswith("ICG"):
                gates[load] = bus_name(load)
                if load in output_of:
                    pending.append((output_of[load], "behind " + bus_name(load)))
            elif (cell.startswith("BUF") or cell.startswith("INV")) and load in output_of:
                domain[load] = owner
                pending.append((output_of[load], owner))
    return domain, gates


def group_of(row, domain, gates):
    name, cell = row["instance"], row["cell"]
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return None
    if name in domain:
        return "clock tree " + domain[name]
    if name.startswith("clock_trunk"):
        return "clock tree, top trunk"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("SDF", "DFF")):
        return "registers"
    if cell.startswith("eq_tile"):
        return "hardened tiles"
    if cell.startswith("HB") or name.startswith("hold"):
        return "hold cells and buffers"
    if name.startswith(("input", "output")):
        return "port buffers"
    if name.startswith(("rebuffer", "split", "wire", "max_", "load_slew", "remap", "gate_", "clone")):
        return "repair buffers and rebuilt logic"
    if cell.startswith(("BUF", "INV")):
        return "buffers and inverters of mapping"
    return "data logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--activity", required=True, help="sign-off's activity/activity.tcl")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--title", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        rows = read_instances(arguments.instances)
        activity = read_activity(arguments.activity)
        cell_of, output_of, loads = read_netlist(arguments.netlist)
    except (OSError, ReportError) as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 1

    missing = [row["instance"] for row in rows
               if not row["cell"].startswith(("FILLER", "TAPCELL", "DECAP")) and row["instance"] not in cell_of]
    if missing:
        print(f"power_groups: {len(missing)} instances of the power table are not in the netlist, "
              f"such as {missing[0]}", file=sys.stderr)
        return 1

    frequency = 1.0 / (arguments.period_ns * 1e-9)
    domain, gates = clock_domains(cell_of, output_of, loads, arguments.clock)

    total = sum(float(row["total_w"]) for row in rows)
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for row in rows:
        group = group_of(row, domain, gates)
        if group is None:
            continue
        entry = groups[group]
        entry[0] += 1
        entry[1] += float(row["internal_w"])
        entry[2] += float(row["switching_w"])
        entry[3] += float(row["leakage_w"])
        if group == "registers":
            name = row["instance"]
            edges = activity.get(f"{name}.CLK", 0.0) / 2 / frequency
            changes = max(activity.get(f"{name}.QN", 0.0), activity.get(f"{name}.Q", 0.0)) / frequency
            register = registers[bus_name(name)]
            register[0] += 1
            register[1] += float(row["total_w"])
            register[2] += float(row["internal_w"])
            register[3] += edges
            register[4] += changes

    lines = [arguments.title, "",
             f"total {total * 1e3:.3f} mW at a clock of {arguments.period_ns} ns; "
             f"{len(gates)} clock gates, {len(domain)} clock tree cells", "",
             f"{'group':<48} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8} {'share':>6}",
             f"{'':<48} {'':>6} {'mW':>9} {'mW':>9} {'mW':>8} {'mW':>8} {'%':>6}"]
    for group, (count, internal, switching, leakage) in sorted(groups.items(), key=lambda item: -sum(item[1][1:])):
        figure = internal + switching + leakage
        lines.append(f"{group:<48} {count:>6} {internal * 1e3:>9.3f} {switching * 1e3:>9.3f} {leakage * 1e3:>8.3f} "
                     f"{figure * 1e3:>8.3f} {100 * figure / total:>6.1f}")
    leakage = sum(entry[3] for entry in groups.values())
    lines += ["", f"leakage of all groups {leakage * 1e3:.3f} mW", "",
              "Registers by group. Edges and changes are per cycle of the clock, averaged over the bits;",
              "'unchanged' is the share of clock edges after which a bit holds its old value; on random",
              "data about half of the bits of a new word keep theirs.", "",
              f"{'registers':<48} {'bits':>6} {'mW':>8} {'internal':>9} {'edges':>6} {'changes':>7} {'unchanged':>10}"]
    for name, (count, figure, internal, edges, changes) in sorted(registers.items(), key=lambda item: -item[1][1]):
        edges_per_bit = edges / count
        changes_per_bit = changes / count
        idle = 1 - changes_per_bit / edges_per_bit if edges_per_bit > 0 else 0.0
        lines.append(f"{name:<48} {count:>6} {figure * 1e3:>8.3f} {internal * 1e3:>9.3f} {edges_per_bit:>6.2f} "
                     f"{changes_per_bit:>7.2f} {100 * idle:>9.0f}%")
    with open(arguments.report, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
