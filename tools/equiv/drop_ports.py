#!/usr/bin/env python3
# ============================================================================
# drop_ports.py : turn output ports of a netlist into internal wires
# ============================================================================

import argparse
import re
import sys


def split_modules(text):
    return re.split(r"(?m)^(?=\s*module\s)", text)


def drop_from_header(module, ports):
    header_end = module.index(";")
    header = module[:header_end]
    match = re.match(r"(\s*module\s+\S+\s*\()(.*)(\)\s*)$", header, re.S)
    if not match:
        sys.exit("drop_ports: module header not understood")
    names = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: no port {' '.join(missing)} in the header")
    kept = [name for name in names if name not in ports]
    header = match.group(1) + ",\n    ".join(kept) + match.group(3)
    return header + module[header_end:]


def drop_declarations(module, ports):
    for port in ports:
        name = re.escape(port)
        output = re.compile(r"(?m)^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + name + r"\s*;")
        wire = re.compile(r"(?m)^\s*wire\s+(?:\[[^\]]*\]\s*)?" + name + r"\s*;")
        if not output.search(module):
            sys.exit(f"drop_ports: no output declaration of {port}")
        if wire.search(module):
            module = output.sub("", module, count=1)
        else:
            module = output.sub(lambda m: m.group(1) + "wire" + m.group(2).replace("wire", "", 1) + port + ";",
                                module, count=1)
    return module


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        modules = split_modules(source.read())

    # Top module only
    found = False
    for index, module in enumerate(modules):
        if re.match(r"\s*module\s+\\?" + re.escape(args.top) + r"\s*\(", module):
            modules[index] = drop_declarations(drop_from_header(module, args.port), args.port)
            found = True
    if not found:
        sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")

    with open(args.output, "w") as target:
        target.write("".join(modules))


if __name__ == "__main__":
    main()
