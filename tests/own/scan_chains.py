#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain lengths and polarity from a netlist
# ============================================================================
"""usage: scan_chains.py NETLIST [--block NETLIST] [--break CHAIN --copy OUT]

Traces every chain of an ASAP7 netlist from scan_in[i] through SI and QN of
each scan flop, and through buffers and inverters, to scan_out[i]. With
--block, the netlist of a hardened block is read as well, its own chains are
traced, and a chain of NETLIST that enters an instance of the block at
scan_in[j] runs through the block's chain j and leaves at its scan_out[j].
Prints the bench's plusargs, +lengths=... +inverts=..., and fails on a chain
that forks, loops or ends open, and on a flop that is on no chain. With
--break, writes a copy of NETLIST in which the middle flop of chain CHAIN
that NETLIST itself holds takes its SI from a constant 0.
"""

import argparse
import re
import sys
from collections import defaultdict

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
INPUT = re.compile(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
KEYWORDS = ("module", "input", "output", "inout", "wire", "assign")
OUTPUTS = ("Y", "QN", "Q", "GCLK")


def kind(cell):
    if re.match(r"SDF", cell):
        return "flop"
    if re.match(r"(DFF|ASYNC_DFF)", cell):
        return "plain flop"
    if re.match(r"(BUF|HB)", cell):
        return "buffer"
    if re.match(r"(INV|CKINV)", cell):
        return "inverter"
    if re.match(r"ICG", cell):
        return "clock gate"
    return "other"


# A bus pin tied to a concatenation gets one entry a bit, the first item of
# the concatenation being the highest bit.
def pin_nets(body):
    pins = {}
    for pin, net in PIN.findall(body):
        net = net.strip()
        if net.startswith("{"):
            items = [item.strip() for item in net[1:-1].split(",")]
            for position, item in enumerate(items):
                pins[f"{pin}[{len(items) - 1 - position}]"] = item
        else:
            pins[pin] = net
    return pins


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        modules = MODULE.findall(self.text)
        self.name = modules[-1] if modules else None
        self.loads = defaultdict(list)
        self.instances = {}
        for match in INSTANCE.finditer(self.text):
            cell, name, body = match.groups()
            if cell in KEYWORDS:
                continue
            pins = pin_nets(body)
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                self.loads[net].append((name, pin))
        self.aliases = {left: right for left, right in ASSIGN.findall(self.text)}
        self.drivers = {}
        for name, (cell, pins) in self.instances.items():
            for pin in OUTPUTS:
                if pin in pins:
                    self.drivers[pins[pin]] = name
        self.roots = {}
        self.inputs = set(INPUT.findall(self.text))

    def chain_indices(self):
        indices = sorted(int(port[9:-1]) for port in self.aliases if port.startswith("scan_out["))
        if not indices:
            indices = sorted({int(m) for m in re.findall(r"scan_in\[(\d+)\]", self.text)})
        return indices

    # The port that a clock net comes from, through buffers, inverters and
    # clock gates; None where anything else drives it.
    def clock_root(self, net):
        path = []
        while net not in self.roots:
            path.append(net)
            driver = self.drivers.get(net)
            if driver is None:
                root = net if net in self.inputs else None
                break
            cell, pins = self.instances[driver]
            role = kind(cell)
            if role in ("buffer", "inverter"):
                net = pins.get("A")
            elif role == "clock gate":
                net = pins.get("CLK")
            else:
                root = None
                break
            if net is None or len(path) > 256:
                root = None
                break
        else:
            root = self.roots[net]
        for step in path:
            self.roots[step] = root
        return root

    def flop_count(self):
        return sum(1 for cell, _ in self.instances.values() if kind(cell) in ("flop", "plain flop"))


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.blocks = []
        self.length = 0
        self.invert = 0
        self.clocks = set()


# Loads of a net that continue a chain, reached through buffers and inverters,
# each with the number of inversions on the way: a scan flop's SI, a block's
# scan_in pin, or the chain's end.
def successors(netlist, net, end, block, inversions=0, depth=0):
    found, ends = [], []
    if net == end:
        ends.append(inversions)
    if depth > 32:
        return found, ends
    for name, pin in netlist.loads.get(net, []):
        cell, pins = netlist.instances[name]
        role = kind(cell)
        if role == "flop" and pin == "SI":
            found.append((name, None, inversions))
        elif block is not None and cell == block.name and pin.startswith("scan_in["):
            found.append((name, int(pin[8:-1]), inversions))
        elif role in ("buffer", "inverter") and pin == "A":
            output = pins.get("Y")
            if output:
                more, more_ends = successors(netlist, output, end, block,
                                             inversions + (role == "inverter"), depth + 1)
                found += more
                ends += more_ends
    return found, ends


def trace(netlist, index, block=None, block_chains=None):
    chain = Chain(index)
    end = netlist.aliases.get(f"scan_out[{index}]", f"scan_out[{index}]")
    net = f"scan_in[{index}]"
    inversions, seen = 0, set()
    while True:
        found, ends = successors(netlist, net, end, block)
        if len(found) + len(ends) != 1:
            raise ValueError(f"chain {index}: {len(found)} flops and {len(ends)} ends after {chain.length} flops")
        if ends:
            chain.invert = (inversions + ends[0]) % 2
            return chain
        name, pin, more = found[0]
        if (name, pin) in seen:
            raise ValueError(f"chain {index}: loop at {name}")
        seen.add((name, pin))
        if pin is None:
            chain.flops.append(name)
            chain.length += 1
            chain.clocks.add(netlist.clock_root(netlist.instances[name][1].get("CLK")))
            inversions += more + 1
            net = netlist.instances[name][1].get("QN")
            if net is None:
                raise ValueError(f"chain {index}: {name} has no QN")
        else:
            if pin not in block_chains:
                raise ValueError(f"chain {index}: {name} has no chain {pin}")
            inner = block_chains[pin]
            chain.blocks.append((name, pin))
            chain.length += inner.length
            for clock in inner.clocks:
                chain.clocks.add(netlist.clock_root(netlist.instances[name][1].get(clock)))
            inversions += more + inner.invert
            net = netlist.instances[name][1].get(f"scan_out[{pin}]")
            if net is None:
                raise ValueError(f"chain {index}: scan_out[{pin}] of {name} is open")


# A chain holds the flops of one clock, which must come from an input port.
def trace_all(netlist, block=None, block_chains=None):
    chains = [trace(netlist, index, block, block_chains) for index in netlist.chain_indices()]
    for chain in chains:
        if len(chain.clocks) != 1 or None in chain.clocks:
            named = ", ".join(sorted(str(clock) for clock in chain.clocks))
            raise ValueError(f"chain {chain.index} of {netlist.name}: flops clocked from {named}")
    return chains


# Every flop of the netlist, and every flop of each block instance, must sit
# on exactly one chain.
def check_cover(netlist, chains, block=None, block_chains=None):
    on_chains = sum(len(chain.flops) for chain in chains)
    own = netlist.flop_count()
    if on_chains != own:
        raise ValueError(f"{own - on_chains} of {own} flops of {netlist.name} on no chain")
    if block is None:
        return
    placed = [name for name, (cell, _) in netlist.instances.items() if cell == block.name]
    used = {(name, pin) for chain in chains for name, pin in chain.blocks}
    missing = [f"{name} chain {pin}" for name in placed for pin in block_chains if (name, pin) not in used]
    if missing:
        raise ValueError(f"block chains on no chain: {', '.join(missing[:8])}")


def write_break(netlist, chain, path):
    if not chain.flops:
        raise ValueError(f"chain {chain.index} holds no flop of {netlist.name}")
    victim = chain.flops[len(chain.flops) // 2]
    pattern = re.compile(r"(\s" + re.escape(victim) + r"\s*\(.*?\.SI\()([^)]*)(\))", re.S)
    broken, count = pattern.subn(r"\g<1>1'b0\g<3>", netlist.text, count=1)
    if count != 1:
        raise ValueError(f"cannot find SI of {victim}")
    with open(path, "w") as out:
        out.write(broken)
    return victim


def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__.splitlines()[0][7:])
    parser.add_argument("netlist")
    parser.add_argument("--block")
    parser.add_argument("--break", dest="broken", type=int)
    parser.add_argument("--copy")
    args = parser.parse_args(argv[1:])
    if (args.broken is None) != (args.copy is None):
        print(__doc__)
        return 2

    try:
        block, block_chains = None, None
        if args.block:
            block = Netlist(args.block)
            inner = trace_all(block)
            check_cover(block, inner)
            block_chains = {chain.index: chain for chain in inner}
            for chain in inner:
                print(f"{block.name} chain {chain.index}: {chain.length} flops, "
                      f"{'inverting' if chain.invert else 'not inverting'}, {next(iter(chain.clocks))}",
                      file=sys.stderr)
        netlist = Netlist(args.netlist)
        chains = trace_all(netlist, block, block_chains)
        check_cover(netlist, chains, block, block_chains)
    except ValueError as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 1

    for chain in chains:
        path = "".join(f"{name} chain {pin}, " for name, pin in chain.blocks)
        print(f"scan chain {chain.index}: {chain.length} flops ({path}{len(chain.flops)} own), "
              f"{'inverting' if chain.invert else 'not inverting'}, {next(iter(chain.clocks))}", file=sys.stderr)

    if args.copy:
        selected = [chain for chain in chains if chain.index == args.broken]
        try:
            if not selected:
                raise ValueError(f"no chain {args.broken}")
            victim = write_break(netlist, selected[0], args.copy)
        except ValueError as error:
            print(f"scan chains: {error}", file=sys.stderr)
            return 1
        print(f"scan chain {args.broken}: SI of {victim} tied to 0 in {args.copy}", file=sys.stderr)

    print(f"+lengths={','.join(str(chain.length) for chain in chains)} "
          f"+inverts={','.join(str(chain.invert) for chain in chains)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
