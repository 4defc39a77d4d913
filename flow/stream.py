import os
import re

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]
top_name = os.environ["TOP"]
lef_files = os.environ["LEFS"].split()
cell_gds_files = os.environ["CELL_GDS"].split()
block_gds_files = os.environ.get("BLOCK_GDS", "").split()
empty_cells = os.environ.get("EMPTY_CELLS", "").split()

# DEF AND LEF
# The platform's technology file gives the layer map, with pins on datatype
# 251 and labels on 2, and the kit's database unit.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.dbu = technology.dbu
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    raise RuntimeError(f"stream: {def_file} has no cell {top_name}")

# CELLS
# Each cell that the DEF places is replaced by the kit's drawing of it, so the
# cells stay instances of the library's own layouts. A hardened block's GDS
# is read after the kit's, and its own copies of the kit's cells are skipped.
library = db.Layout()
for path in cell_gds_files:
    library.read(path)
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in block_gds_files:
    library.read(path, block_options)
masters = set()
for path in lef_files:
    with open(path) as lef:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))

filled = set()
missing = []


def fill(name):
    """Give the layout's cell NAME the library's drawing, children first."""
    cell = layout.cell(name)
    if cell is None:
        cell = layout.create_cell(name)
    if name in filled:
        return cell
    filled.add(name)
    cell.clear()
    cell.ghost_cell = False
    if any(re.fullmatch(pattern, name) for pattern in empty_cells):
        return cell
    source = library.cell(name)
    if source is None:
        missing.append(name)
        return cell
    for layer in library.layer_indexes():
        shapes = source.shapes(layer)
        if not shapes.is_empty():
            cell.shapes(layout.layer(library.get_info(layer))).insert(shapes)
    for instance in source.each_inst():
        child = fill(library.cell(instance.cell_index).name)
        array = instance.cell_inst.dup()
        array.cell_index = child.cell_index()
        cell.insert(array)
    return cell


for index in list(top.each_child_cell()):
    name = layout.cell(index).name
    if name in masters:
        fill(name)
if missing:
    raise RuntimeError(f"stream: no GDS for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")
layout.cleanup()

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print(f"stream: {gds_file} with {len(list(top.called_cells()))} cells under {top_name}")
