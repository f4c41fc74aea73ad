#!/usr/bin/env python3
# ============================================================================
# swap_pins.py : netlist copy with two inputs of one gate swapped
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"(?m)^(\s*)(\S+)\s+(\S+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", default="AO21x1_ASAP7_75t_")
    parser.add_argument("--pins", default="A1,B")
    parser.add_argument("--skip", type=int, default=0)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    first, second = args.pins.split(",")

    with open(args.netlist) as source:
        text = source.read()

    # Gate with two different nets on the pins
    skip = args.skip
    for match in INSTANCE.finditer(text):
        if not match.group(2).startswith(args.cell):
            continue
        pins = dict(PIN.findall(match.group(4)))
        if first not in pins or second not in pins or pins[first] == pins[second]:
            continue
        if skip:
            skip -= 1
            continue
        break
    else:
        sys.exit(f"swap_pins: no {args.cell} gate with distinct nets on {first} and {second}")

    # An escaped name ends at white space
    def net(name):
        return name + " " if name.startswith("\\") else name

    def swap(pin):
        name = pin.group(1)
        if name == first:
            return f".{first}({net(pins[second])})"
        if name == second:
            return f".{second}({net(pins[first])})"
        return pin.group(0)

    body = PIN.sub(swap, match.group(4))
    changed = text[:match.start(4)] + body + text[match.end(4):]
    with open(args.output, "w") as target:
        target.write(changed)
    print(f"swapped {first} ({pins[first]}) and {second} ({pins[second]}) "
          f"of {match.group(3)} ({match.group(2)})")


if __name__ == "__main__":
    main()
