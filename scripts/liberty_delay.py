#!/usr/bin/env python3
# ============================================================================
# liberty_delay.py : copy of a timing view with some output arcs shifted
# ============================================================================
# Writes a copy of a Liberty timing view in which every cell_rise and
# cell_fall value of the output pins whose names match PATTERN is changed by
# DELTA (in the view's time unit). It makes the planted faults of the ECO
# stages' timing gates: a slow view must fail setup, a fast one hold.
#
#   liberty_delay.py --pins 'map_data\[' --delta 700 IN.lib OUT.lib
#
# Exits 1, writing nothing, when no arc was changed.

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
DELAY_GROUP = re.compile(r"^\s*(cell_rise|cell_fall)\s*\(")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
QUOTED = re.compile(r'"([^"]*)"')


def shift_quoted(line, delta):
    def shift_text(match):
        text = NUMBER.sub(lambda m: f"{float(m.group(0)) + delta:.2f}", match.group(1))
        return f'"{text}"'
    return QUOTED.sub(shift_text, line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pins", required=True, help="regular expression on pin names")
    parser.add_argument("--delta", type=float, required=True, help="added to every delay value")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    pattern = re.compile(args.pins)

    depth = 0
    pin_depth = None          # brace depth at which a matching output pin opened
    pin_is_output = False
    group_depth = None        # depth of an open cell_rise / cell_fall group
    in_values = False         # inside a values(...) list of such a group
    changed_pins = set()
    changed_groups = 0
    out = []

    with open(args.source) as handle:
        lines = handle.readlines()

    for line in lines:
        match = PIN.match(line)
        if pin_depth is None and match and pattern.search(match.group(1)):
            pin_depth = depth
            pin_name = match.group(1)
            pin_is_output = False
        if pin_depth is not None:
            if re.match(r"^\s*direction\s*:\s*output\s*;", line):
                pin_is_output = True
            if group_depth is None and pin_is_output and DELAY_GROUP.match(line):
                group_depth = depth
                changed_groups += 1
                changed_pins.add(pin_name)
            if group_depth is not None and re.match(r"^\s*values\s*\(", line):
                in_values = True
            if in_values:
                line = shift_quoted(line, args.delta)
                if ");" in line:
                    in_values = False
        out.append(line)
        depth += line.count("{") - line.count("}")
        if group_depth is not None and depth <= group_depth:
            group_depth = None
        if pin_depth is not None and depth <= pin_depth:
            pin_depth = None

    if depth != 0:
        print(f"liberty_delay: unbalanced braces in {args.source} ({depth})", file=sys.stderr)
        return 1
    if not changed_groups:
        print(f"liberty_delay: no output arc of a pin matching {args.pins!r} in {args.source}", file=sys.stderr)
        return 1
    with open(args.target, "w") as handle:
        handle.writelines(out)
    print(f"liberty_delay: {changed_groups} delay tables of {len(changed_pins)} output pins "
          f"matching {args.pins!r} shifted by {args.delta:+g} into {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
