# ============================================================================
# merge_gds.py : final GDS from the DEF and the kit's cell layouts
# ============================================================================

import re

import klayout.db as db


# ----------------------------------------------------------------------------
# Read the DEF with every LEF named
# ----------------------------------------------------------------------------

# The technology file's own LEF path counts from the DEF's folder, and a DEF
# read from elsewhere loses its vias without an error, so the LEFs are named
# here in full.
technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts in place of the LEF views
# ----------------------------------------------------------------------------

library = db.Layout()
for path in cell_gds.split():
    library.read(path)
library_cells = {cell.name for cell in library.each_cell()}

for cell in layout.each_cell():
    if cell.name in library_cells:
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

# Macros without a layout stay empty cells, which the decks take as black boxes.
black_box = re.compile(black_boxes)
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not black_box.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    raise RuntimeError("merge_gds: no layout for " + ", ".join(sorted(missing)))

# ----------------------------------------------------------------------------
# Write the top cell and what it holds
# ----------------------------------------------------------------------------

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(gds_file, save)

masters = [layout.cell(index).name for index in top.each_child_cell()]
merged = [name for name in masters if name in library_cells]
empty = sorted(name for name in masters if layout.cell(name).is_empty())
print("merge_gds: %s, %d cell layouts merged, black boxes %s" % (top.name, len(merged), " ".join(empty)))
