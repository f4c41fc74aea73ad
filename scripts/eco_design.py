#!/usr/bin/env python3
# ============================================================================
# eco_design.py : design description of a patched source copy
# ============================================================================

import argparse
import json


def moved(path, root):
    return path if path.startswith("/") else f"{root}/{path}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("root", help="folder of the patched copy, from the project's root")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Sources, includes, bench and model move with the copy. The
    # specification and the flow's files stay where they are.
    for key in ("files", "inc", "verilog"):
        if design.get(key):
            design[key] = [moved(path, args.root) for path in design[key]]
    bench = design.get("bench") or {}
    for key in ("files", "inc", "data"):
        if bench.get(key):
            bench[key] = [moved(path, args.root) for path in bench[key]]
    if design.get("model"):
        design["model"] = moved(design["model"], args.root)

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
