import fnmatch
import os
import sys

import klayout.db as db


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# A hardened block's own GDS is optional: a level without one leaves
# block_gds and block_cells unset.
block_gds = globals().get("block_gds", "")
block_cells = globals().get("block_cells", "")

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

# KIT CELLS
# A cell of the same name that the DEF left empty is filled from the GDS.
for name in cell_gds.split():
    layout.read(name)

# HARDENED BLOCKS
# A block's GDS holds the kit's cells again. Cells that are already drawn are
# skipped, so that only the empty block cell is filled from it and no
# standard cell gets its shapes twice.
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for name in block_gds.split():
    layout.read(name, block_options)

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

# WRITE
# Without time stamps the same layout streams to the same bytes.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"gds: wrote {gds_file}, top {top.name}, {len(top.called_cells())} cells below it")
