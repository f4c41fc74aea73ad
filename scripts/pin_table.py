#!/usr/bin/env python3
# ============================================================================
# pin_table.py : pin table of a routed DEF, by edge
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

# DEF orientation applied to a point of the pin's shape
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
EDGE_ORDER = ["West", "North", "East", "South"]


def read_pins(path):
    pins = []
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry).group(1).lower()
        layer, *rect = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 entry).groups()
        x, y, orient = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry).groups()
        corners = [ORIENT[orient](int(rect[0]), int(rect[1])), ORIENT[orient](int(rect[2]), int(rect[3]))]
        xs = sorted(int(x) + corner[0] for corner in corners)
        ys = sorted(int(y) + corner[1] for corner in corners)
        pins.append({"name": name.group(1), "direction": direction, "layer": layer,
                     "box": [xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units]})
    return die, pins


def edge_of(box, die):
    gaps = {"West": box[0] - die[0], "South": box[1] - die[1], "East": die[2] - box[2], "North": die[3] - box[3]}
    return min(gaps, key=gaps.get)


def bus_name(name):
    match = re.match(r"(.+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def main():
    parser = argparse.ArgumentParser(description="Write the pins of a routed DEF as a reStructuredText table.")
    parser.add_argument("def_file")
    args = parser.parse_args()
    die, pins = read_pins(args.def_file)
    if not pins:
        sys.exit(f"pin_table: no pins in {args.def_file}")

    groups = defaultdict(list)
    for pin in pins:
        edge = edge_of(pin["box"], die)
        base, bit = bus_name(pin["name"])
        along = 1 if edge in ("West", "East") else 0
        centre = (pin["box"][along] + pin["box"][along + 2]) / 2
        across = (pin["box"][1 - along] + pin["box"][3 - along]) / 2
        size = (pin["box"][2] - pin["box"][0], pin["box"][3] - pin["box"][1])
        groups[(edge, base, pin["direction"], pin["layer"])].append((bit, centre, across, size))

    rows = []
    for (edge, base, direction, layer), members in groups.items():
        bits = [bit for bit, *rest in members if bit is not None]
        name = f"{base}[{max(bits)}:{min(bits)}]" if bits else base
        centres = sorted(centre for bit, centre, across, size in members)
        axis = "y" if edge in ("West", "East") else "x"
        other = "x" if axis == "y" else "y"
        span = f"{centres[0]:.3f}" if len(centres) == 1 else f"{centres[0]:.3f} to {centres[-1]:.3f}"
        steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        pitch = "--" if not steps else f"{steps[0]:.3f}" if len(steps) == 1 else f"{steps[0]:.3f} to {steps[-1]:.3f}"
        width, height = members[0][3]
        rows.append((EDGE_ORDER.index(edge), centres[0], edge, name, direction, layer, len(members),
                     f"{other} = {members[0][2]:.3f}, {axis} = {span}", pitch, f"{width:.3f} x {height:.3f}"))
    rows.sort()

    header = ("Edge", "Pins", "Direction", "Layer", "Count", "Centres (um)", "Spacing (um)", "Shape (um)")
    table = [header] + [row[2:] for row in rows]
    widths = [max(len(str(row[column])) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip())
    print(rule)
    for row in table[1:]:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
