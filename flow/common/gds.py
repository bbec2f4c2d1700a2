# GDS of a routed level: the DEF's wiring with the cells' own layouts merged in
# Run as: klayout -zz -r flow/common/gds.py -rd def=... -rd out=... -rd lefs="..." -rd gds="..." -rd empty="..."
# The memories have no layout in the kit, so their cells stay empty; names in
# 'empty' may, every other cell must find its layout in one of the GDS files.
import fnmatch
import os
import sys

import klayout.db as db

technology = db.Technology()
technology.load(os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs.split()]
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(os.path.abspath(def_file), options)
top = layout.top_cell()

# Cells from LEF carry only pins and blockages: clear them before the GDS
# files bring the real layouts in.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in gds.split():
    layout.read(path)

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty.split()):
        missing.append(cell.name)
if missing:
    print("gds: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

# Cells of the GDS files that the design does not use are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# No time stamps, so that the same layout always gives the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
top.write(out, save)
print("gds: wrote " + out)
