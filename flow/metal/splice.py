#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# splice.py: the touched nets' new wires into the changed layout
# ----------------------------------------------------------------------------

# Takes the NETS statement of every touched net from the route session's DEF
# (rerouted.def) in place of its unrouted statement in the changed layout
# (patched.def), and any via definition that the router added. Every other
# line of the changed layout is written out as it stands.

import argparse
import re
import sys


def plain(name):
    return name.replace("\\", "")


def statements(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"splice: no {name} section")
    blocks = {}
    for block in re.findall(r"^\s*- .*?;\s*$", match.group(2), re.S | re.M):
        blocks[plain(block.split()[1])] = block
    return match, blocks


def main():
    parser = argparse.ArgumentParser(description="Splice rerouted nets into a changed DEF.")
    parser.add_argument("--changed", required=True)
    parser.add_argument("--rerouted", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    changed = open(arguments.changed).read()
    rerouted = open(arguments.rerouted).read()
    touched = [plain(line.strip()) for line in open(arguments.touched) if line.strip()]

    nets_match, nets = statements(changed, "NETS")
    _, new_nets = statements(rerouted, "NETS")
    missing = [name for name in touched if name not in nets or name not in new_nets]
    if missing:
        sys.exit(f"splice: touched nets missing from a DEF: {missing}")
    body = nets_match.group(2)
    for name in touched:
        if "+ ROUTED" not in new_nets[name] and len(re.findall(r"\( \S+ \S+ \)", new_nets[name])) > 1:
            sys.exit(f"splice: {name} has no wires in the route session's DEF")
        if "+ ROUTED" in nets[name]:
            sys.exit(f"splice: {name} still has wires in the changed DEF")
        body = body.replace(nets[name], new_nets[name], 1)
    text = changed[:nets_match.start(2)] + body + changed[nets_match.end(2):]

    # Via definitions that the router made
    vias_new = {}
    if re.search(r"^VIAS \d+ ;", rerouted, re.M):
        _, vias_new = statements(rerouted, "VIAS")
    if vias_new:
        if re.search(r"^VIAS \d+ ;", text, re.M):
            vias_match, vias = statements(text, "VIAS")
        else:
            vias_match, vias = None, {}
        added = [block for name, block in vias_new.items() if name not in vias]
        if added:
            if vias_match is None:
                sys.exit("splice: the router added vias and the changed DEF has no VIAS section")
            count = len(vias) + len(added)
            section = f"VIAS {count} ;\n" + vias_match.group(2) + "\n".join(added) + "\n"
            text = text[:vias_match.start()] + section + "END VIAS\n" + text[vias_match.end():]
        print(f"splice: {len(added)} via definitions added")

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"splice: {len(touched)} nets taken from the route session")


if __name__ == "__main__":
    main()
