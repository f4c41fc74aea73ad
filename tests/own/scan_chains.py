#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain lengths and polarity from a netlist
# ============================================================================
"""usage: scan_chains.py NETLIST [--break CHAIN --copy OUT]

Traces every chain of a flat ASAP7 netlist from scan_in[i] through SI and QN
of each scan flop, and through buffers and inverters, to scan_out[i]. Prints
the bench's plusargs, +lengths=... +inverts=..., and fails on a chain that
forks, loops or ends open. With --break, writes a copy of the netlist in
which the middle flop of chain CHAIN takes its SI from a constant 0.
"""

import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


def kind(cell):
    if re.match(r"SDF", cell):
        return "flop"
    if re.match(r"(BUF|HB)", cell):
        return "buffer"
    if re.match(r"(INV|CKINV)", cell):
        return "inverter"
    return "other"


def read_netlist(path):
    text = open(path).read()
    loads = defaultdict(list)
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            loads[net].append((name, pin))
    aliases = {left: right for left, right in ASSIGN.findall(text)}
    return text, instances, loads, aliases


# Scan flops whose SI a net reaches through buffers and inverters, each with
# the number of inversions on the way, and whether the net reaches the end.
def successors(net, end, instances, loads, inversions=0, depth=0):
    found, ends = [], []
    if net == end:
        ends.append(inversions)
    if depth > 32:
        return found, ends
    for name, pin in loads.get(net, []):
        cell, pins = instances[name]
        role = kind(cell)
        if role == "flop" and pin == "SI":
            found.append((name, inversions))
        elif role in ("buffer", "inverter") and pin == "A":
            output = pins.get("Y")
            if output:
                more, more_ends = successors(output, end, instances, loads,
                                             inversions + (role == "inverter"), depth + 1)
                found += more
                ends += more_ends
    return found, ends


def trace(index, instances, loads, aliases):
    end = aliases.get(f"scan_out[{index}]", f"scan_out[{index}]")
    net = f"scan_in[{index}]"
    flops, inversions, seen = [], 0, set()
    while True:
        found, ends = successors(net, end, instances, loads)
        if len(found) + len(ends) != 1:
            raise ValueError(f"chain {index}: {len(found)} flops and {len(ends)} ends after {len(flops)} flops")
        if ends:
            return flops, (inversions + ends[0]) % 2
        name, more = found[0]
        if name in seen:
            raise ValueError(f"chain {index}: loop at {name}")
        seen.add(name)
        flops.append(name)
        inversions += more + 1
        net = instances[name][1].get("QN")
        if net is None:
            raise ValueError(f"chain {index}: {name} has no QN")


def main(argv):
    if len(argv) not in (2, 6) or (len(argv) == 6 and (argv[2], argv[4]) != ("--break", "--copy")):
        print(__doc__)
        return 2
    text, instances, loads, aliases = read_netlist(argv[1])
    indices = sorted(int(port[9:-1]) for port in aliases if port.startswith("scan_out["))
    if not indices:
        indices = sorted({int(m) for m in re.findall(r"scan_in\[(\d+)\]", text)})
    chains = []
    try:
        for index in indices:
            chains.append(trace(index, instances, loads, aliases))
    except ValueError as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 1
    for index, (flops, invert) in zip(indices, chains):
        print(f"scan chain {index}: {len(flops)} flops, {'inverting' if invert else 'not inverting'}", file=sys.stderr)

    if len(argv) == 6:
        flops = chains[indices.index(int(argv[3]))][0]
        victim = flops[len(flops) // 2]
        pattern = re.compile(r"(\s" + re.escape(victim) + r"\s*\(.*?\.SI\()([^)]*)(\))", re.S)
        broken, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
        if count != 1:
            print(f"scan chains: cannot find SI of {victim}", file=sys.stderr)
            return 1
        with open(argv[5], "w") as out:
            out.write(broken)
        print(f"scan chain {argv[3]}: SI of {victim} tied to 0 in {argv[5]}", file=sys.stderr)

    print(f"+lengths={','.join(str(len(f)) for f, _ in chains)} +inverts={','.join(str(i) for _, i in chains)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
