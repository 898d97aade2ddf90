#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_top_floorplan.py: slice floorplan against its targets
# ----------------------------------------------------------------------------

import argparse
import re
import sys

SOUTH = ("ring_", "scan_", "clk", "rst_n", "strap_follower")


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.M | re.S)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    numbers = [float(value) / scale for value in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text).group(1))]
    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))

    tiles = {}
    for entry in statements(text, "COMPONENTS"):
        name = entry.split()[1]
        found = re.match(r"u_tile_r(\d)_c(\d)$", name)
        place = re.search(r"\+ (FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if found:
            row, column = int(found.group(1)), int(found.group(2))
            if place:
                tiles[(row, column)] = (float(place.group(2)) / scale, float(place.group(3)) / scale, place.group(4))
            else:
                tiles[(row, column)] = None

    pins = {}
    for entry in statements(text, "PINS"):
        name = entry.split()[1]
        use = re.search(r"\+ USE (\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not layer or not place:
            pins[name] = None
            continue
        x, y = float(place.group(1)) / scale, float(place.group(2)) / scale
        box = [float(layer.group(index)) / scale for index in range(2, 6)]
        pins[name] = (layer.group(1), (x + box[0], y + box[1], x + box[2], y + box[3]))

    wired = set()
    for entry in statements(text, "NETS"):
        wired.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
    return die, tiles, pins, wired


def read_tile_size(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"MACRO eq_tile\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    return float(size.group(1)), float(size.group(2))


def main():
    parser = argparse.ArgumentParser(description="Hold the placed slice to its floorplan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--channel-max", type=float, default=12.0)
    parser.add_argument("--aspect", type=float, default=1.4)
    parser.add_argument("--aspect-tolerance", type=float, default=0.05)
    parser.add_argument("--layers", nargs="+", default=["M1", "M2", "M3", "M4", "M5", "M6", "M7"])
    parser.add_argument("--report")
    args = parser.parse_args()

    die, tiles, pins, wired = read_def(args.def_file)
    width, height = read_tile_size(args.tile_lef)
    faults = []
    lines = []
    epsilon = 1e-3

    # Die
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    lines.append("die %.3f x %.3f um, aspect %.3f" % (die[2] - die[0], die[3] - die[1], aspect))
    if abs(aspect - args.aspect) > args.aspect_tolerance:
        faults.append("aspect %.3f is not within %.2f of %.2f" % (aspect, args.aspect_tolerance, args.aspect))

    # Tiles in R0, row 0 at the north, column 0 at the west
    for row in range(4):
        for column in range(4):
            place = tiles.get((row, column))
            if place is None:
                faults.append("tile u_tile_r%d_c%d is missing or unplaced" % (row, column))
            elif place[2] != "N":
                faults.append("tile u_tile_r%d_c%d is in %s, not R0" % (row, column, place[2]))
    if faults:
        return finish(lines, faults, args.report)

    for row in range(4):
        for column in range(4):
            x, y, _ = tiles[(row, column)]
            if abs(x - tiles[(0, column)][0]) > epsilon or abs(y - tiles[(row, 0)][1]) > epsilon:
                faults.append("tile u_tile_r%d_c%d is off the array" % (row, column))

    # Channels
    for column in range(3):
        channel = tiles[(0, column + 1)][0] - tiles[(0, column)][0] - width
        lines.append("vertical channel c%d-c%d %.3f um" % (column, column + 1, channel))
        if not 0 < channel <= args.channel_max + epsilon:
            faults.append("vertical channel c%d-c%d is %.3f um" % (column, column + 1, channel))
    for row in range(4):
        below = tiles[(row + 1, 0)][1] + height if row < 3 else die[1]
        channel = tiles[(row, 0)][1] - below
        lines.append("horizontal channel below r%d %.3f um" % (row, channel))
        if not 0 < channel <= args.channel_max + epsilon:
            faults.append("channel below row %d is %.3f um" % (row, channel))

    # Pin sides
    trunk = (tiles[(0, 1)][0] + width, tiles[(0, 2)][0])
    for name, pin in sorted(pins.items()):
        if pin is None:
            faults.append("pin %s is not placed" % name)
            continue
        layer, box = pin
        if layer not in args.layers:
            faults.append("pin %s is on %s" % (name, layer))
        if name.startswith("din_"):
            side, touches = "west", box[0] <= die[0] + epsilon
        elif name.startswith("dout_"):
            side, touches = "east", box[2] >= die[2] - epsilon
        elif name.startswith("bc_"):
            side, touches = "north", box[3] >= die[3] - epsilon
        elif name.startswith(SOUTH):
            side, touches = "south", box[1] <= die[1] + epsilon
        else:
            faults.append("pin %s has no side" % name)
            continue
        if not touches:
            faults.append("pin %s is not on the %s edge" % (name, side))
        if name == "clk" and not trunk[0] <= (box[0] + box[2]) / 2 <= trunk[1]:
            faults.append("clk at x %.3f is not between tile columns 1 and 2" % ((box[0] + box[2]) / 2))
    lines.append("pins %d" % len(pins))

    # Signal layers
    for layer in sorted(wired - set(args.layers)):
        faults.append("signal wires on %s" % layer)

    return finish(lines, faults, args.report)


def finish(lines, faults, report):
    lines += ["FAIL %s" % fault for fault in faults]
    lines.append("floorplan %s" % ("fails" if faults else "passes"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if report:
        with open(report, "w") as handle:
            handle.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
