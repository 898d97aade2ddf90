#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py: placed tile against floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

Pin = collections.namedtuple("Pin", "name layer x y")
Component = collections.namedtuple("Component", "name master status x y")


# ============================================================================
# DEF and LEF reading
# ============================================================================

def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"check_floorplan: no {name} section in the DEF")
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
        x, y, sites, step = (int(value) for value in match.groups())
        rows.append((x / units, y / units, sites * step / units))

    components = {}
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if not placed:
            components[words[1]] = Component(words[1], words[2], "UNPLACED", None, None)
            continue
        components[words[1]] = Component(
            words[1], words[2], placed.group(1), int(placed.group(2)) / units, int(placed.group(3)) / units)

    pins = {}
    for statement in section(text, "PINS"):
        name = statement.split()[1]
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if placed:
            pins[name] = Pin(name, layers[0] if layers else None,
                             int(placed.group(2)) / units, int(placed.group(3)) / units)
        else:
            pins[name] = Pin(name, layers[0] if layers else None, None, None)

    nets = {}
    for statement in section(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement)

    special_layers = set(re.findall(r"\b(M\d+)\b", "\n".join(section(text, "SPECIALNETS"))))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return sizes


def read_netlist_area(path, sizes):
    with open(path) as handle:
        text = handle.read()

    # Each flop counts at the size of the scan flop that replaces it.
    area = 0.0
    for master in re.findall(r"^\s*(\S+)\s+\S+\s*\(", text, re.M):
        twin = re.sub(r"^DFFHQN?(x\d+)_", r"SDFH\1_", master)
        area += sizes.get(twin, sizes.get(master, 0.0))
    return area


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def item(self, passed, name, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failures += 1


ALLOWANCES = [("TAP", "taps"), ("SCAN", "scan"), ("SPARE", "spares"), ("REPAIR", "repair")]
ROUTED_ALLOWANCES = [("TREE", "tree"), ("HOLD", "hold")]


def check_utilization(design, sizes, synthesized, routed, settings, report):
    area = sum(sizes.get(component.master, 0.0) for component in design["components"].values())
    missing = sorted({component.master for component in design["components"].values()
                      if component.master not in sizes})
    x0 = min(x for x, y, width in design["rows"])
    x1 = max(x + width for x, y, width in design["rows"])
    heights = sorted({y for x, y, width in design["rows"]})
    y0 = heights[0]
    y1 = heights[-1] + (heights[1] - heights[0] if len(heights) > 1 else 0.0)
    core = (x1 - x0) * (y1 - y0)
    utilization = area / core

    # Upper bound
    parts = [("synthesis", synthesized / core)]
    for name, label in ALLOWANCES + (ROUTED_ALLOWANCES if routed else []):
        parts.append((label, float(settings[f"CHECK_{name}_ALLOWANCE"])))
    low = float(settings["CHECK_UTILIZATION_MIN"])
    high = sum(share for label, share in parts)

    report.item(not missing, "cell sizes", f"{len(missing)} masters without a LEF size {missing[:3]}")
    report.item(low <= utilization <= high, "utilization",
                f"{100 * utilization:.2f}% of the core {'routed' if routed else 'placed'}, held to"
                f" {100 * low:.0f} to {100 * high:.2f}%, "
                + " + ".join(f"{label} {100 * share:.2f}" for label, share in parts))


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def check_pins(design, settings, report):
    x0, y0, x1, y1 = design["die"]
    pins = {name: pin for name, pin in design["pins"].items() if name not in ("VDD", "VSS")}
    side_layer = settings["SIDE_PIN_LAYER"]
    south_layer = settings["SOUTH_PIN_LAYER"]
    south_buses = settings["SOUTH_ORDER"].split()
    tolerance = 0.5

    def edge(pin):
        if pin.x is None:
            return "unplaced"
        if abs(pin.x - x0) <= tolerance:
            return "west"
        if abs(pin.x - x1) <= tolerance:
            return "east"
        if abs(pin.y - y0) <= tolerance:
            return "south"
        if abs(pin.y - y1) <= tolerance:
            return "north"
        return "inside"

    wrong = []
    unpaired = []
    for name, pin in sorted(pins.items()):
        bus = bus_of(name)
        if bus.endswith("_in"):
            wanted, layer = "west", side_layer
            partner = pins.get(re.sub(r"_in(\[\d+\])?$", r"_out\1", name))
            if partner is None or partner.y is None or pin.y is None or abs(partner.y - pin.y) > 1e-6:
                unpaired.append(name)
        elif bus.endswith("_out"):
            wanted, layer = "east", side_layer
        elif bus in south_buses:
            wanted, layer = "south", south_layer
        else:
            wanted, layer = "none", None
        if edge(pin) != wanted or pin.layer != layer:
            wrong.append(f"{name} on {edge(pin)} {pin.layer}")
    report.item(not wrong, "pin edges", f"{len(pins) - len(wrong)} of {len(pins)} on their edge and layer {wrong[:3]}")
    report.item(not unpaired, "pin pairs", f"{len(unpaired)} _in pins without an _out pin at their height {unpaired[:3]}")

    clock = pins.get("clk")
    middle = (x0 + x1) / 2
    report.item(clock is not None and clock.x is not None and abs(clock.x - middle) <= float(settings["SOUTH_PITCH"]),
                "clock pin", f"clk at x {clock.x if clock else None} um, middle {middle:.3f} um")

    supply = [pin for name, pin in design["pins"].items() if name in ("VDD", "VSS")]
    report.item(len(supply) == 2 and all(pin.layer == settings["PDN_HORIZONTAL_LAYER"] for pin in supply),
                "supply pins", ", ".join(f"{pin.name} on {pin.layer}" for pin in supply) or "none")


def check_layers(design, settings, report):
    top = layer_number(settings["CHECK_TOP_LAYER"])
    used = {pin.layer for pin in design["pins"].values() if pin.layer} | design["special_layers"]
    above = sorted(layer for layer in used if (layer_number(layer) or 0) > top)
    report.item(not above, "layers in the DEF", f"pins and grid on {sorted(used)}, at most M{top}")
    wrong = []
    for name in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        low, high = (layer_number(layer) for layer in settings[name].split("-"))
        if low is None or high is None or not 1 <= low <= high <= top:
            wrong.append(name)
    report.item(not wrong, "routing layers",
                f"signals {settings['SIGNAL_LAYERS']}, clocks {settings['CLOCK_LAYERS']}, at most M{top}")


def check_scan(design, settings, report):
    components = design["components"]
    pins_on = collections.defaultdict(list)
    net_of = {}
    for net, terms in design["nets"].items():
        for owner, pin in terms:
            pins_on[net].append((owner, pin))
            net_of[(owner, pin)] = net

    def reach(net, inverted=None):
        # Pins that the net drives, also through buffers and inverters that
        # repair put in (the clock inverters among them). With inverted set,
        # only pins reached through an even (False) or odd (True) number of
        # inverters count.
        found, seen, queue = [], set(), [(net, False)]
        while queue:
            current, parity = queue.pop()
            if (current, parity) in seen:
                continue
            seen.add((current, parity))
            for owner, pin in pins_on.get(current, []):
                master = components[owner].master if owner in components else ""
                if master.startswith(("BUF", "INV", "CKINV", "HB")) and pin == "A":
                    flips = master.startswith(("INV", "CKINV"))
                    queue.extend((net, parity != flips) for net in [net_of.get((owner, "Y"))] if net)
                elif inverted is None or parity == inverted:
                    found.append((owner, pin))
        return found

    # Spare flops (design plan, section 10.3) stay off the chains while D,
    # SI and SE are tied and QN is open.
    def tied(owner, pin):
        net = net_of.get((owner, pin))
        return net is not None and any(components[other].master.startswith("TIE")
                                       for other, _ in pins_on.get(net, []) if other in components)

    def spare(name):
        net = net_of.get((name, "QN"))
        return (name.startswith("spare_") and all(tied(name, pin) for pin in ("D", "SI", "SE"))
                and (net is None or len(pins_on.get(net, [])) <= 1))

    flops = {name for name, component in components.items() if component.master.startswith("SDFH")}
    spare_flops = {name for name in flops if spare(name)}
    scan_flops = flops - spare_flops
    plain_flops = sorted(name for name, component in components.items()
                         if component.master.startswith(("DFF", "SDFL")))
    chains = int(settings["SCAN_CHAINS"])
    lengths, broken, visited = [], [], set()
    for chain in range(chains):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        while True:
            if net is None:
                broken.append(f"chain {chain} is open after {length} flops")
                break
            ends = reach(net)
            following = [owner for owner, pin in ends if pin == "SI"]
            if ("PIN", f"scan_out[{chain}]") in ends and not following:
                break
            if len(following) != 1 or following[0] in visited:
                broken.append(f"chain {chain} forks or loops after {length} flops")
                break
            visited.add(following[0])
            length += 1
            net = net_of.get((following[0], "QN"))
        lengths.append(length)

    report.item(not broken, "scan chains", f"{chains} chains of {lengths} flops {broken[:3]}")
    report.item(max(lengths) - min(lengths) <= 1, "scan balance", f"lengths {min(lengths)} to {max(lengths)}")
    report.item(visited == scan_flops and not plain_flops, "scan coverage",
                f"{len(visited)} of {len(scan_flops)} scan flops chained, {len(plain_flops)} flops without scan,"
                f" {len(spare_flops)} spare flops off the chains")

    enable = net_of.get(("PIN", "scan_en"))
    enabled = {owner for owner, pin in reach(enable, inverted=False) if pin == "SE"} if enable else set()
    report.item(scan_flops <= enabled, "scan enable", f"{len(scan_flops & enabled)} of {len(scan_flops)} SE pins on scan_en")


def check_sites(design, sites_path, settings, report):
    limit = float(settings["CHECK_DISPLACEMENT"])
    missing, moved, worst, count = [], [], 0.0, 0
    with open(sites_path) as handle:
        next(handle)
        for line in handle:
            name, group, x, y, _ = line.rstrip("\n").split("\t")
            count += 1
            component = design["components"].get(name)
            if component is None or component.x is None:
                missing.append(name)
                continue
            distance = abs(component.x - float(x)) + abs(component.y - float(y))
            worst = max(worst, distance)
            if distance > limit:
                moved.append(f"{name} {distance:.2f} um")
    report.item(count > 0 and not missing, "register sites", f"{count - len(missing)} of {count} present {missing[:3]}")
    report.item(not moved, "register moves", f"worst {worst:.3f} um, limit {limit} um {moved[:3]}")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Holds a placed tile to its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--routed", action="store_true", help="allow for the clock tree and hold cells")
    parser.add_argument("--sites", required=True, help="register sites written by the register placement")
    parser.add_argument("--report", help="report file")
    arguments = parser.parse_args()

    names = ["CHECK_UTILIZATION_MIN", "SIDE_PIN_LAYER", "SOUTH_PIN_LAYER", "SOUTH_ORDER", "SOUTH_PITCH",
             "PDN_HORIZONTAL_LAYER", "SIGNAL_LAYERS", "CLOCK_LAYERS", "CHECK_TOP_LAYER", "SCAN_CHAINS",
             "CHECK_DISPLACEMENT", "LEF_FILES"]
    names += [f"CHECK_{name}_ALLOWANCE" for name, label in ALLOWANCES + ROUTED_ALLOWANCES]
    missing = [name for name in names if name not in os.environ]
    if missing:
        raise SystemExit(f"check_floorplan: settings missing from the environment: {' '.join(missing)}")
    settings = {name: os.environ[name] for name in names}

    design = read_def(arguments.def_path)
    sizes = read_sizes(settings["LEF_FILES"].split())
    synthesized = read_netlist_area(arguments.netlist, sizes)
    report = Report()
    check_utilization(design, sizes, synthesized, arguments.routed, settings, report)
    check_pins(design, settings, report)
    check_layers(design, settings, report)
    check_scan(design, settings, report)
    check_sites(design, arguments.sites, settings, report)

    text = "\n".join(report.lines) + f"\n{len(report.lines) - report.failures} passed, {report.failures} failed\n"
    print(text, end="")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
