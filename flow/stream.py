import os
import re

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]
top_name = os.environ["TOP"]
lef_files = os.environ["LEFS"].split()
cell_gds_files = os.environ["CELL_GDS"].split()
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
# cells stay instances of the library's own layouts.
library = db.Layout()
for path in cell_gds_files:
    library.read(path)
masters = set()
for path in lef_files:
    with open(path) as lef:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
missing = []
for index in list(top.each_child_cell()):
    cell = layout.cell(index)
    name = cell.name
    if name not in masters:
        continue
    cell.clear()
    cell.ghost_cell = False
    if any(re.fullmatch(pattern, name) for pattern in empty_cells):
        continue
    source = library.cell(name)
    if source is None:
        missing.append(name)
        continue
    cell.copy_tree(source)
if missing:
    raise RuntimeError(f"stream: no GDS for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")
layout.cleanup()

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print(f"stream: {gds_file} with {len(list(top.called_cells()))} cells under {top_name}")
