# ============================================================================
# handoff_gds.py : the top's GDS against the routed DEFs
# ============================================================================
# Run by KLayout in batch mode with -rd gds=, top_def=, slice_def=, lefs=
# (space separated), memories= (space separated) and out=.

import collections
import re

import pya

results = open(out, "w")


def judge(passed, key, text):
    results.write(f"{'PASS' if passed else 'FAIL':<6} {key:<36} {text}\n")
    results.flush()


def lef_sizes(paths):
    sizes = {}
    for path in paths.split():
        name = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


# Die area in um and the placements of the given masters, from a DEF
def def_placements(path, masters):
    units, die, placed = None, None, []
    component = re.compile(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as lines:
        for line in lines:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS\s+(\d+)", line)
                if match:
                    units = float(match.group(1))
            if die is None:
                match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    die = [int(value) / units for value in match.groups()]
            match = component.match(line)
            if match and match.group(2) in masters:
                name, master, x, y, orient = match.groups()
                placed.append((master, int(x) / units, int(y) / units, orient))
            if line.startswith("END COMPONENTS"):
                break
    return die, placed


# DEF orientation to the cell's transformation, for a cell of size w x h
# whose corner the DEF places at (x, y)
# (KLayout's code: 0 R0, 2 R180, 4 M0, 6 M90).
ORIENTATIONS = {"N": (0, 0, 0), "S": (2, 1, 1), "FN": (6, 1, 0), "FS": (4, 0, 1)}


def expected(placed, sizes):
    found = collections.Counter()
    for master, x, y, orient in placed:
        code, shift_x, shift_y = ORIENTATIONS[orient]
        width, height = sizes[master]
        found[(master, code, round(x + shift_x * width, 3), round(y + shift_y * height, 3))] += 1
    return found


def in_layout(cell, masters):
    found = collections.Counter()
    for instance in cell.each_inst():
        name = instance.cell.name
        if name not in masters:
            continue
        for trans in instance.cell_inst.each_trans():
            disp = trans.disp.to_dtype(cell.layout().dbu)
            found[(name, trans.rot, round(disp.x, 3), round(disp.y, 3))] += 1
    return found


def show(counter):
    return ", ".join(f"{master} {code} ({x}, {y})" for (master, code, x, y) in sorted(counter)[:3])


layout = pya.Layout()
layout.read(gds)
sizes = lef_sizes(lefs)
memory_names = set(memories.split())
top_die, top_placed = def_placements(top_def, {"dpu_slice"} | memory_names)
_, slice_placed = def_placements(slice_def, memory_names)

# ---- Top cell and outline ---------------------------------------------------
tops = [cell.name for cell in layout.top_cells()]
judge(tops == ["lapis_dpu"], "gds.top_cell", f"top cells {', '.join(tops)}")
top = layout.cell("lapis_dpu")
box = top.dbbox() if top else pya.DBox()
gds_die = [round(value, 3) for value in (box.left, box.bottom, box.right, box.top)]
judge(top is not None and gds_die == [round(value, 3) for value in top_die], "gds.outline",
      f"bounding box {gds_die} um, routed die {top_die} um")

# ---- Placements -------------------------------------------------------------
# Memories stay empty cells, so their placements are checked against the
# DEF through their LEF size.
for key, parent, placed in (("gds.top_placements", top, top_placed),
                            ("gds.slice_placements", layout.cell("dpu_slice"), slice_placed)):
    want = expected(placed, sizes)
    have = in_layout(parent, {master for master, *rest in placed}) if parent else collections.Counter()
    counts = collections.Counter(master for master, *rest in placed)
    judge(bool(want) and want == have, key,
          f"{dict(sorted(counts.items()))} in the DEF; missing {show(want - have) or 'none'}; extra {show(have - want) or 'none'}")

names = {code: orient for orient, (code, *shift) in ORIENTATIONS.items()}
slices = in_layout(top, {"dpu_slice"}) if top else collections.Counter()
orients = collections.Counter()
for (master, code, x, y), count in slices.items():
    orients[names.get(code, f"code {code}")] += count
judge(sum(slices.values()) == 8, "gds.slices",
      f"{sum(slices.values())} dpu_slice placements in the GDS, orientations {dict(sorted(orients.items()))}")

# ---- Empty cells ------------------------------------------------------------
empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
judge(set(empty) == memory_names, "gds.empty_cells", f"empty cells {', '.join(empty) or 'none'}")
hollow = sorted(name for name in memory_names
                if layout.cell(name) is None or not layout.cell(name).is_empty() or layout.cell(name).child_cells())
judge(not hollow, "gds.black_boxes", f"memory cells with content or absent: {', '.join(hollow) or 'none'}")

results.write("HANDOFF-GDS DONE lapis_dpu\n")
results.close()
