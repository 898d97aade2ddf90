#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equiv_job.py: eqcheck job for a netlist against its reference
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import sys

# Findings of gatesyn ref under which an x of the reference must match any
# value, as gatesyn's reference help asks.
DONT_CARE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def quoted(value):
    return "'" + value.replace("'", "''") + "'"


def yaml_list(values):
    return "[" + ", ".join(quoted(value) for value in values) + "]"


def remove_outputs(netlist, top, ports):
    """Takes outputs off the top module, leaving their drivers on wires."""
    header = re.compile(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", re.M | re.S)
    match = header.search(netlist)
    if not match:
        sys.exit(f"module {top} is not in the netlist")
    names = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"ports {missing} are not ports of {top}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    netlist = netlist[:match.start(1)] + kept + netlist[match.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        netlist, count = declaration.subn(r"\1wire\2" + port + ";", netlist, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {port}")
    return netlist


def main():
    parser = argparse.ArgumentParser(description="Write an eqcheck job and its inputs.")
    parser.add_argument("--dir", required=True, help="working folder; the inputs go into DIR/inputs")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="reference from gatesyn ref, in DIR/inputs")
    parser.add_argument("--findings", required=True, help="findings of gatesyn ref")
    parser.add_argument("--netlist", required=True, help="netlist to prove; a copy goes into DIR/inputs")
    parser.add_argument("--hints", help="synthesis stages folder, copied into DIR/inputs")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE, an input held")
    parser.add_argument("--remove-port", action="append", default=[], help="an output taken off the netlist")
    parser.add_argument("--budget-s", type=int, required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--control-rule", choices=["on", "off"], default="on",
                        help="off where several clocks meet; glitches and crossings are then unchecked")
    arguments = parser.parse_args()

    # eqcheck refuses paths through links and inputs beside the job.
    work = os.path.realpath(arguments.dir)
    inputs = os.path.join(work, "inputs")
    reference = os.path.realpath(arguments.reference)
    if os.path.dirname(reference) != inputs:
        sys.exit(f"the reference must lie in {inputs}")
    if not os.path.exists(reference + ".boxes"):
        sys.exit(f"{reference}.boxes is missing")

    kinds = set()
    with open(arguments.findings) as findings:
        for line in findings:
            words = line.split()
            if words:
                kinds.add(words[0])
    if "stop" in kinds:
        sys.exit("gatesyn ref stopped; see " + arguments.findings)
    golden_x = "dont_care" if kinds & DONT_CARE_FINDINGS else "free"

    netlist = open(arguments.netlist).read()
    if arguments.remove_port:
        netlist = remove_outputs(netlist, arguments.top, arguments.remove_port)
    netlist_copy = os.path.join(inputs, os.path.basename(arguments.netlist))
    with open(netlist_copy, "w") as output:
        output.write(netlist)

    hints = []
    if arguments.hints:
        stages = os.path.join(inputs, "stages")
        shutil.rmtree(stages, ignore_errors=True)
        shutil.copytree(arguments.hints, stages)
        hints = ["inputs/stages"]

    constants = {}
    for item in arguments.constant:
        name, value = item.split("=")
        constants[name] = int(value)

    boxes = "inputs/" + os.path.basename(reference) + ".boxes"
    lines = [
        "input_paths:",
        f"  - [{quoted('inputs/' + os.path.basename(reference))}, {quoted(boxes)}]",
        f"  - [{quoted('inputs/' + os.path.basename(netlist_copy))}, {quoted(boxes)}]",
        f"verilog_design1_top: {quoted(arguments.top)}",
        f"verilog_design2_top: {quoted(arguments.top)}",
        f"liberty_files: {yaml_list(os.path.realpath(lib) for lib in arguments.lib)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {yaml_list(arguments.clock)}",
    ]
    if arguments.control_rule == "off":
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    if hints:
        lines.append(f"hints: {yaml_list(hints)}")
    lines += [
        f"budget_wall_s: {arguments.budget_s}",
        f"threads: {arguments.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    print(f"job.yaml written in {work}, golden_x {golden_x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
