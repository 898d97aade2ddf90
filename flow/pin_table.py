#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_table.py: slice pin and supply tables from the LEF
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import statistics
import sys
import textwrap

EDGES = ("west", "east", "north", "south")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}

# A step this many times the bus's median step starts a new group of pins.
GROUP_BREAK = 3.0


def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"{path}: no SIZE in the macro")
    width, height = float(size.group(1)), float(size.group(2))

    pins = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if found:
                shapes.append((layer, tuple(float(value) for value in found.groups())))
        pins.append({
            "name": name,
            "direction": DIRECTIONS.get(direction.group(1), direction.group(1).lower()) if direction else "--",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        })
    return width, height, pins


def touched_edges(box, width, height, tolerance=1e-4):
    left, bottom, right, top = box
    edges = []
    if left <= tolerance:
        edges.append("west")
    if right >= width - tolerance:
        edges.append("east")
    if top >= height - tolerance:
        edges.append("north")
    if bottom <= tolerance:
        edges.append("south")
    return edges


def split_bit(name):
    found = re.match(r"(.*)\[(\d+)\]$", name)
    if found:
        return found.group(1), int(found.group(2))
    return name, None


def fmt(value):
    return f"{value:.3f}"


# ============================================================================
# Signal pins
# ============================================================================

def signal_buses(width, height, pins):
    buses = collections.defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            sys.exit(f"{pin['name']}: {len(pin['shapes'])} shapes, one expected")
        layer, box = pin["shapes"][0]
        edges = touched_edges(box, width, height)
        if len(edges) != 1:
            sys.exit(f"{pin['name']}: not on exactly one edge of the die")
        edge = edges[0]
        left, bottom, right, top = box
        if edge in ("north", "south"):
            position, across, depth = (left + right) / 2, right - left, top - bottom
        else:
            position, across, depth = (bottom + top) / 2, top - bottom, right - left
        bus, bit = split_bit(pin["name"])
        buses[(bus, edge, layer, pin["direction"])].append((bit, position, across, depth))
    return buses


def groups_of(bits):
    """Runs of pins in bit order, broken where a step is far above the median."""
    steps = [abs(bits[index + 1][1] - bits[index][1]) for index in range(len(bits) - 1)]
    if not steps:
        return [bits]
    limit = GROUP_BREAK * statistics.median(steps)
    groups = [[bits[0]]]
    for step, pin in zip(steps, bits[1:]):
        if step > limit:
            groups.append([])
        groups[-1].append(pin)
    return groups


def describe_groups(groups):
    """Text for the groups column, and the steps between the groups' first bits."""
    if len(groups) == 1:
        return "--", []
    sizes = {len(group) for group in groups}
    firsts = [group[0][1] for group in groups]
    spacings = [abs(firsts[index + 1] - firsts[index]) for index in range(len(firsts) - 1)]
    if len(sizes) == 1 and max(spacings) - min(spacings) < 0.1:
        return f"{len(groups)} of {sizes.pop()}, {fmt(statistics.mean(spacings))} apart", spacings
    parts = []
    for group in groups:
        parts.append(f"bits {group[0][0]} to {group[-1][0]} at {fmt(group[0][1])} to {fmt(group[-1][1])}")
    return ", ".join(parts), []


def spread(steps):
    """Largest difference of a step from the mean of its kind."""
    if not steps:
        return 0.0
    mean = statistics.mean(steps)
    return max(abs(step - mean) for step in steps)


def signal_rows(buses):
    rows = []
    deviation = 0.0
    shapes = set()
    for (bus, edge, layer, direction), bits in buses.items():
        bits.sort(key=lambda pin: -1 if pin[0] is None else pin[0])
        groups = groups_of(bits)
        inner = [abs(group[index + 1][1] - group[index][1])
                 for group in groups for index in range(len(group) - 1)]
        text, spacings = describe_groups(groups)
        deviation = max(deviation, spread(inner), spread(spacings))
        shapes.update((round(pin[2], 4), round(pin[3], 4)) for pin in bits)
        rows.append({
            "bus": bus,
            "direction": direction,
            "edge": edge,
            "layer": layer,
            "first": bits[0][1],
            "last": bits[-1][1],
            "pitch": fmt(statistics.mean(inner)) if inner else "--",
            "count": len(bits),
            "groups": text,
        })
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), min(row["first"], row["last"]), row["bus"]))
    return rows, deviation, shapes


# ============================================================================
# Supply pins
# ============================================================================

def supply_rows(width, height, pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = collections.defaultdict(list)
        for layer, box in pin["shapes"]:
            layers[layer].append(box)
        for layer, boxes in layers.items():
            edges, centres, widths, kinds = set(), set(), set(), set()
            for box in boxes:
                left, bottom, right, top = box
                touched = set(touched_edges(box, width, height))
                edges |= touched

                # Long shapes are straps, short ones the ends of straps or rails at an edge
                tall = top - bottom > height / 2
                wide = right - left > width / 2
                vertical = tall or (not wide and not touched & {"west", "east"})
                orientation = "vertical" if vertical else "horizontal"
                kinds.add(f"{orientation} straps" if tall or wide else f"{orientation}, ends at the edges")
                if vertical:
                    centres.add(round((left + right) / 2, 4))
                    widths.add(round(right - left, 4))
                else:
                    centres.add(round((bottom + top) / 2, 4))
                    widths.add(round(top - bottom, 4))

            centres = sorted(centres)
            steps = {round(centres[index + 1] - centres[index], 4) for index in range(len(centres) - 1)}
            rows.append({
                "net": pin["name"],
                "layer": layer,
                "shapes": ", ".join(sorted(kinds)),
                "reach": " and ".join(edge for edge in EDGES if edge in edges) or "--",
                "count": len(centres),
                "width": "/".join(fmt(value) for value in sorted(widths)),
                "first": fmt(centres[0]),
                "last": fmt(centres[-1]),
                "pitch": "/".join(fmt(step) for step in sorted(steps)) if steps else "--",
            })
    rows.sort(key=lambda row: (-int(row["layer"].lstrip("M")) if row["layer"].lstrip("M").isdigit() else 0,
                               row["net"]))
    return rows


# ============================================================================
# Output
# ============================================================================

def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * size for size in widths)
    lines = [rule, "  ".join(cell.ljust(size) for cell, size in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(size) for cell, size in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def paragraph(text):
    return textwrap.wrap(text, 100, break_on_hyphens=False) + [""]


def main():
    parser = argparse.ArgumentParser(description="Write the slice's pin tables from its LEF abstract.")
    parser.add_argument("--lef", required=True, help="LEF abstract of the slice")
    parser.add_argument("--output", required=True, help="reStructuredText file to write")
    arguments = parser.parse_args()

    width, height, pins = read_lef(arguments.lef)
    signals, deviation, shapes = signal_rows(signal_buses(width, height, pins))
    supplies = supply_rows(width, height, pins)

    # Signal pins
    lines = [f".. Generated by flow/pin_table.py from {arguments.lef} (make {arguments.output}). Do not edit.", ""]
    lines += paragraph(
        f"The abstract is {fmt(width)} um wide and {fmt(height)} um high. Positions are pin centres in um "
        "from the south-west corner of the die, along x on the north and south edges and along y on the "
        "west and east edges. First is the position of bit 0 and last that of the highest bit. Pitch is the "
        "mean step between neighbouring bits of a group, and the last column gives the groups of a split "
        f"bus. Single steps differ from their mean by up to {fmt(deviation)} um, because every pin sits on "
        "a routing track. The signal pins are listed in the following table.")
    lines += simple_table(
        ("Port", "Dir", "Edge", "Layer", "First", "Last", "Pitch", "Count", "Groups"),
        [(row["bus"], row["direction"], row["edge"], row["layer"], fmt(row["first"]), fmt(row["last"]),
          row["pitch"], str(row["count"]), row["groups"]) for row in signals])
    lines.append("")
    sizes = " or ".join(f"{fmt(across)} um wide and {fmt(depth)} um deep" for across, depth in sorted(shapes))
    lines += paragraph(f"Every signal pin is one rectangle at the die edge, {sizes}.")

    # Supply pins
    lines += paragraph(
        "The supply pins are listed in the following table. Positions are the centres of the straps, along "
        "x for vertical straps and along y for horizontal ones, and the width is that of the pin shape "
        "across the strap.")
    lines += simple_table(
        ("Net", "Layer", "Shapes", "Edges reached", "Count", "Width", "First", "Last", "Pitch"),
        [(row["net"], row["layer"], row["shapes"], row["reach"], str(row["count"]), row["width"],
          row["first"], row["last"], row["pitch"]) for row in supplies])

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
