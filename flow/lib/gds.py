import fnmatch
import os
import sys

import klayout.db as db


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# READ THE LAYOUT
# The technology gives the layer map, pin and label datatypes. Its own LEF
# path counts from the DEF's folder, so every LEF is given here with its full
# path, or the vias of the DEF would be lost with only a warning.
kit = db.Technology()
kit.load(technology)
options = kit.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(name) for name in lef_files.split()]
options.lefdef_config.read_lef_with_def = False
# Cells come as empty placeholders and take their layout from the kit's GDS.
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    fail(f"{def_file} gave {len(top_cells)} top cells")
top = top_cells[0]
used = {layout.cell(index).name for index in top.called_cells()}

# MERGE THE CELLS
# A cell of the same name that the DEF left empty is filled from the GDS.
for name in cell_gds.split():
    layout.read(name)

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

allowed_empty = empty_cells.split()
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        if not any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in allowed_empty):
            missing.append(cell.name)
if missing:
    fail(f"{len(missing)} cells have no layout: {' '.join(sorted(missing)[:20])}")

# WRITE
layout.write(gds_file)
print(f"gds: wrote {gds_file}, top {top.name}, {len(used)} cells placed")
