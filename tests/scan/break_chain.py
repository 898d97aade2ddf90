#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# break_chain.py: planted scan fault, one flop bypassed
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def verilog_name(table_name):
    # The chain table keeps the layout tool's escapes of brackets.
    plain = table_name.replace("\\[", "[").replace("\\]", "]")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def instance_span(netlist, name):
    pattern = re.compile(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(", re.M)
    match = pattern.search(netlist)
    if not match:
        sys.exit(f"instance {name.strip()} is not in the netlist")
    end = netlist.index(");", match.end())
    return match.start(), end


def main():
    parser = argparse.ArgumentParser(description="Connect one flop's SI to its predecessor's SI.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain table: chain, position, instance")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=200)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    members = {}
    with open(arguments.chains) as table:
        next(table)
        for line in table:
            chain, position, instance = line.rstrip("\n").split("\t")
            members[(int(chain), int(position))] = instance
    key = (arguments.chain, arguments.position)
    before = (arguments.chain, arguments.position - 1)
    if key not in members or before not in members:
        sys.exit(f"chain {arguments.chain} has no positions {arguments.position - 1} and {arguments.position}")

    netlist = open(arguments.netlist).read()
    si_pin = re.compile(r"\.SI\(([^)]*)\)")

    start, end = instance_span(netlist, verilog_name(members[before]))
    previous_si = si_pin.search(netlist, start, end)
    start, end = instance_span(netlist, verilog_name(members[key]))
    own_si = si_pin.search(netlist, start, end)
    if not previous_si or not own_si:
        sys.exit("SI pin not found")

    netlist = netlist[:own_si.start()] + f".SI({previous_si.group(1)})" + netlist[own_si.end():]
    with open(arguments.output, "w") as output:
        output.write(netlist)
    print(f"chain {arguments.chain}: {members[key]} now takes SI from {previous_si.group(1)}, "
          f"bypassing {members[before]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
