import fnmatch
import os
import sys

import klayout.db as db


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# READ THE TOP
# The technology's own LEF path counts from the DEF's folder, so every LEF is
# given with its full path, or the DEF's vias would be lost with a warning.
kit = db.Technology()
kit.load(technology)
options = kit.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(name) for name in lef_files.split()]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    fail(f"{def_file} gave {len(top_cells)} top cells")
top = top_cells[0]

# KIT CELLS
# The DEF leaves each cell an empty placeholder, which the kit's GDS fills.
for name in cell_gds.split():
    layout.read(name)

# SLICE
# The slice's GDS holds the kit's cells again. Cells that are already drawn
# are skipped, so that only the empty slice cell is filled from it and no
# standard cell gets its shapes twice.
slice_options = db.LoadLayoutOptions()
slice_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for name in block_gds.split():
    layout.read(name, slice_options)

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# EMPTY CELLS
allowed_empty = empty_cells.split()
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        if not any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in allowed_empty):
            missing.append(cell.name)
if missing:
    fail(f"{len(missing)} cells have no layout: {' '.join(sorted(missing)[:20])}")

for name in block_cells.split():
    cell = layout.cell(name)
    if cell is None or cell.bbox().empty():
        fail(f"{name} was not filled from {block_gds}")
    box = cell.dbbox()
    print(f"gds: {name} {box.width():.3f} x {box.height():.3f} um")

layout.write(gds_file)
print(f"gds: wrote {gds_file}, top {top.name}, {len(top.called_cells())} cells below it")
