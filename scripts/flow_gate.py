#!/usr/bin/env python3
# ============================================================================
# flow_gate.py : hold a flow stage's checks to the pending list
# ============================================================================
"""usage: flow_gate.py BUILD_DIR LEVEL STAGE [PENDING]

Reads BUILD_DIR/LEVEL/STAGE_checks.txt and STAGE_figures.txt and fails on any
count above zero or negative slack that the pending list does not name under
the key flow.LEVEL.STAGE.ITEM (items: the check's key, or setup_wns_CORNER and
hold_wns_CORNER for slack). A missing file, a missing key, an unreadable line
or a value of -1 fails. A listed miss is printed as "LISTED KEY FIGURE", the
form that the CI and sign-off step tables count.

Hold is judged from the clock tree on. Before it, clocks are ideal and the
hold figure only foretells what the clock tree stage repairs, so the gate of
a stage in UNTIMED_HOLD leaves it out and says so.
"""

import re
import sys
from pathlib import Path

REQUIRED = {
    "place": ["unconstrained_endpoints", "unmatched_constraints", "illegal_macros", "unconnected_supplies"],
    "cts": ["unconstrained_endpoints", "unmatched_constraints", "illegal_macros", "unconnected_supplies"],
    "route": ["unconstrained_endpoints", "unmatched_constraints", "illegal_macros", "unconnected_supplies",
              "unrouted_nets", "router_drc"],
}
REQUIRED["eco"] = REQUIRED["route"]
UNTIMED_HOLD = {"floorplan", "place"}
SLACK = re.compile(r"(setup|hold)_wns_\w+")


def read_pairs(path):
    pairs = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"{path}:{number}: not a 'key value' line: {line!r}")
        pairs[fields[0]] = fields[1]
    return pairs


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main(argv):
    if len(argv) not in (4, 5):
        print(__doc__)
        return 2
    build, level, stage = Path(argv[1]), argv[2], argv[3]
    pending = pending_keys(Path(argv[4] if len(argv) == 5 else "signoff/pending"))
    misses = []
    listed = []

    def judge(item, bad, text):
        key = f"flow.{level}.{stage}.{item}"
        if not bad:
            return
        if key in pending:
            listed.append(f"{key} {text}")
        else:
            misses.append(f"{key}: {text}")

    try:
        checks = read_pairs(build / level / f"{stage}_checks.txt")
        figures = read_pairs(build / level / f"{stage}_figures.txt")
    except (OSError, ValueError) as error:
        print(f"FAIL {level} {stage}: {error}")
        return 1

    for item in REQUIRED.get(stage, REQUIRED["place"]):
        if item not in checks:
            misses.append(f"flow.{level}.{stage}.{item}: not reported")
            continue
        try:
            count = int(checks[item])
        except ValueError:
            misses.append(f"flow.{level}.{stage}.{item}: unreadable value {checks[item]!r}")
            continue
        if count < 0:
            misses.append(f"flow.{level}.{stage}.{item}: could not be measured")
        else:
            judge(item, count > 0, f"{count}")

    slacks = {key: value for key, value in figures.items() if SLACK.fullmatch(key)}
    if not slacks:
        misses.append(f"flow.{level}.{stage}: no slack figures")
    for item, value in sorted(slacks.items()):
        if item.startswith("hold_") and stage in UNTIMED_HOLD:
            print(f"not judged flow.{level}.{stage}.{item}: {value} ps on ideal clocks")
            continue
        try:
            slack = float(value)
        except ValueError:
            misses.append(f"flow.{level}.{stage}.{item}: unreadable value {value!r}")
            continue
        judge(item, slack < 0.0, f"{slack:.2f} ps")

    for line in listed:
        print(f"LISTED {line}")
    for line in misses:
        print(f"FAIL {line}")
    print(f"{'FAIL' if misses else 'PASS'} {level} {stage}: {len(misses)} unlisted misses, {len(listed)} listed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
