#!/usr/bin/env python3
# ============================================================================
# rewire_pin.py : netlist copy with one gate input on a wrong net
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"(?m)^(\s*)(\S+)\s+(\S+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "Q", "QN", "SN", "CON", "GCLK", "H", "L"}
CELL = re.compile(r"\w+_ASAP7_75t_\w+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--register", required=True, help="pattern of the register instances")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    instances = []
    drivers = {}
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(4)))
        instances.append((match, pins))
        if CELL.match(match.group(2)):
            for pin, net in pins.items():
                if pin in OUTPUTS and net:
                    drivers[net] = (match, pins)

    def natural(item):
        return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", item[0])]

    registers = sorted(((match.group(3), match, pins) for match, pins in instances
                        if re.search(args.register, match.group(3)) and "D" in pins),
                       key=natural)
    if len(registers) < 2:
        sys.exit(f"rewire_pin: fewer than two registers match {args.register}")

    # Gate that drives the first register's D
    name, _, pins = registers[0]
    if pins["D"] not in drivers:
        sys.exit(f"rewire_pin: no cell drives D of {name} ({pins['D']})")
    gate, gate_pins = drivers[pins["D"]]
    inputs = sorted(pin for pin, net in gate_pins.items() if pin not in OUTPUTS and net)
    if not inputs:
        sys.exit(f"rewire_pin: {gate.group(3)} has no connected input")

    # The wrong net is the second register's output, which closes no loop.
    other_name, _, other_pins = registers[1]
    wrong = other_pins.get("QN") or other_pins.get("Q")
    if not wrong:
        sys.exit(f"rewire_pin: {other_name} has no connected output")
    pin = inputs[0]
    if gate_pins[pin] == wrong:
        sys.exit(f"rewire_pin: {pin} of {gate.group(3)} is already on {wrong}")

    # An escaped name ends at white space
    def net(name):
        return name + " " if name.startswith("\\") else name

    def rewire(found):
        if found.group(1) == pin:
            return f".{pin}({net(wrong)})"
        return found.group(0)

    body = PIN.sub(rewire, gate.group(4))
    changed = text[:gate.start(4)] + body + text[gate.end(4):]
    if changed == text:
        sys.exit("rewire_pin: the netlist did not change")
    with open(args.output, "w") as target:
        target.write(changed)
    print(f"rewired {pin} of {gate.group(3)} ({gate.group(2)}), which drives D of {name}, "
          f"from {gate_pins[pin]} to {wrong}, an output of {other_name}")


if __name__ == "__main__":
    main()
