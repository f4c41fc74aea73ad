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


def same_layout(cell, source_cell, layer_map):
    if cell.child_cells() or source_cell.child_cells():
        return False
    mapped = set()
    for source_layer, layer in layer_map.table().items():
        mapped.add(layer)
        if not (pya.Region(cell.shapes(layer)) ^ pya.Region(source_cell.shapes(source_layer))).is_empty():
            return False
    return all(cell.shapes(layer).is_empty() for layer in cell.layout().layer_indexes() if layer not in mapped)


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
# Every cell that a LEF defines is emptied and filled again from the first
# GDS file that holds it. A hardened block's GDS brings its own copies of
# the kit's cells: its instances are pointed at the cells already read, so
# that each cell is stored once. Any other cell of the block (its vias) is
# taken by name only where its shapes are the same, and is otherwise added
# under a new name, since the router gives vias of different shapes one
# name in different levels.
masters = lef_macros(words("lef_files"))
filled = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in masters:
        cell.clear()

for path in words("gds_files"):
    source = pya.Layout()
    source.read(path)
    if abs(source.dbu - layout.dbu) > 1e-12:
        source.transform(pya.ICplxTrans(source.dbu / layout.dbu))
        source.dbu = layout.dbu
    layer_map = pya.LayerMapping()
    layer_map.create_full(layout, source)

    targets = {}
    copies = []
    for source_cell in source.each_cell():
        cell = layout.cell(source_cell.name)
        if cell is None:
            cell = layout.create_cell(source_cell.name)
            copies.append((source_cell, cell))
        elif source_cell.name in masters:
            if cell.cell_index() not in filled:
                copies.append((source_cell, cell))
        elif not same_layout(cell, source_cell, layer_map):
            cell = layout.create_cell(layout.unique_cell_name(source_cell.name))
            print(f"gds: {source_cell.name} of {path} differs from the design's and is added as {cell.name}")
            copies.append((source_cell, cell))
        targets[source_cell.cell_index()] = cell.cell_index()

    for source_cell, cell in copies:
        filled.add(cell.cell_index())
        cell.copy_shapes(source_cell, layer_map)
        for instance in source_cell.each_inst():
            array = instance.cell_inst
            array.cell_index = targets[array.cell_index]
            if instance.prop_id:
                cell.insert(array, layout.properties_id(instance.properties()))
            else:
                cell.insert(array)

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
