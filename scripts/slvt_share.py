#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT share of standard cells in a netlist
# ============================================================================

import argparse
import re
import sys
from collections import Counter

CELL_PATTERN = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_PATTERN = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")

TOKEN = re.compile(
    r"\\\S+"
    r"|//[^\n]*"
    r"|/\*.*?\*/"
    r'|"(?:\\.|[^"\\])*"'
    r"|[A-Za-z_][\w$]*"
    r"|\S",
    re.S,
)

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor",
    "supply0", "supply1", "assign", "parameter", "localparam", "defparam",
    "specparam", "genvar", "integer", "real", "time", "timeunit", "timeprecision",
}


# ============================================================================
# Netlist reader
# ============================================================================

def instances(statement):
    """Master and instance count of one statement, or None."""
    if len(statement) < 3 or statement[0] in DECLARATIONS:
        return None
    master = statement[0]
    if not re.match(r"[A-Za-z_\\]", master):
        return None
    position = 1
    if statement[position] == "#":
        depth = 0
        position += 1
        while position < len(statement):
            if statement[position] == "(":
                depth += 1
            elif statement[position] == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    break
            position += 1
    count = 0
    depth = 0
    for index in range(position, len(statement) - 1):
        token = statement[index]
        if token in "([{":
            if depth == 0 and token == "(" and index > position and statement[index - 1] not in ",":
                count += 1
            depth += 1
        elif token in ")]}":
            depth -= 1
    return (master, count) if count else None


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
        name = None
        statement = []
        for token in TOKEN.findall(text):
            if token.startswith("//") or token.startswith("/*"):
                continue
            if token == "endmodule":
                name = None
                statement = []
                continue
            if token != ";":
                statement.append(token)
                continue
            if statement and statement[0] in ("module", "macromodule"):
                name = statement[1]
                modules[name] = Counter()
            elif name is not None:
                found = instances(statement)
                if found:
                    modules[name][found[0]] += found[1]
            statement = []
    return modules


# ============================================================================
# Counting
# ============================================================================

def count_cells(modules, top, totals, multiplier=1, stack=()):
    if top in stack:
        raise ValueError(f"module {top} instantiates itself")
    for master, number in modules[top].items():
        if master in modules:
            count_cells(modules, master, totals, multiplier * number, stack + (top,))
        elif PHYSICAL_PATTERN.match(master) and CELL_PATTERN.search(master):
            totals["physical"] += multiplier * number
        elif CELL_PATTERN.search(master):
            flavour = CELL_PATTERN.search(master).group(1)
            totals["cells"] += multiplier * number
            totals[flavour] += multiplier * number
        else:
            totals["macros"] += multiplier * number


def find_top(modules):
    used = {master for body in modules.values() for master in body}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"cannot tell the top module from {sorted(tops)}; give --top")
    return tops[0]


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a netlist.")
    parser.add_argument("netlists", nargs="+", help="Verilog netlists, the top's first")
    parser.add_argument("--top", help="top module (default: the one module that nothing instantiates)")
    parser.add_argument("--limit", type=float, default=32.0, help="largest share in percent (default 32)")
    arguments = parser.parse_args()

    try:
        modules = read_modules(arguments.netlists)
        top = arguments.top or find_top(modules)
        if top not in modules:
            raise ValueError(f"module {top} is not in the netlists")
        totals = Counter()
        count_cells(modules, top, totals)
    except (OSError, ValueError) as error:
        print(f"FAIL slvt_share: {error}")
        return 2

    if totals["cells"] == 0:
        print(f"FAIL slvt_share: no standard cell in {top}")
        return 2

    share = 100.0 * totals["SL"] / totals["cells"]
    print(f"top              {top}")
    print(f"standard cells   {totals['cells']}")
    print(f"  RVT            {totals['R']}")
    print(f"  LVT            {totals['L']}")
    print(f"  SLVT           {totals['SL']}")
    print(f"not counted      {totals['macros']} macros, {totals['physical']} tap, fill and decap cells")
    print(f"SLVT share       {share:.2f}% (limit {arguments.limit:.2f}%)")
    if share > arguments.limit:
        print(f"FAIL slvt_share {share:.2f}%")
        return 1
    print(f"PASS slvt_share {share:.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
