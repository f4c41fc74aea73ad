# ============================================================================
# gds_merge.py : routed DEF to GDS with the cells' layouts
# ============================================================================
# Run by KLayout in batch mode with these variables (-rd NAME=VALUE):
#   def_file, gds_out, tech_file (the platform's .lyt), lef_files and
#   gds_files (space separated), allow_empty (a regular expression).

import re
import sys

import pya


def words(name):
    return [item for item in globals().get(name, "").split() if item]


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


# ---- Read the DEF -----------------------------------------------------------
# The platform's layer map and reader settings come from its technology file.
# The LEF files are given with full paths, since the technology file's own
# paths count from the DEF's folder and a via that is not found only warns.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = words("lef_files")
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ---- Swap in the cells' layouts ---------------------------------------------
# Every cell that a LEF defines is emptied and filled again from the GDS
# libraries. Vias and the top cell keep what the DEF gave them.
masters = lef_macros(words("lef_files"))
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in masters:
        cell.clear()
for path in words("gds_files"):
    layout.read(path)

# ---- Keep the design's own tree ---------------------------------------------
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)

# Memories have no layout in the kit: their cells stay empty and stand as
# black boxes. Any other empty cell is an error.
allowed = re.compile(allow_empty)
missing = []
for cell in result.each_cell():
    if cell.cell_index() == result_top.cell_index():
        continue
    if cell.is_empty() or cell.bbox().empty():
        if allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays empty")
        else:
            missing.append(cell.name)
if missing:
    print("gds: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

result.write(gds_out)
print(f"gds: wrote {gds_out}, top cell {result_top.name}")
