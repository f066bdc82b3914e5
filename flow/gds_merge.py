import re
import sys

import klayout.db as db

# LAYOUT FROM DEF
# The technology's layer map names the GDS layers. Its LEF paths are relative to where the flow once ran, so
# the LEF files are given here in full, technology first.
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds_merge: {def_file} has no cell {top}")

# CELL LAYOUTS
# Cells placed by the DEF hold only their LEF abstracts. These are replaced by the kit's drawn cells, which
# stay instances. Via cells come from the LEF and DEF and keep their shapes.
library = db.Layout()
for path in cell_gds.split():
    library.read(path)

black_box = re.compile(black_boxes)
missing = []
placed = {instance.cell_index for instance in top_cell.each_inst()}
for index in placed:
    cell = layout.cell(index)
    if cell.name.startswith("VIA"):
        continue
    cell.clear()
    drawn = library.cell(cell.name)
    if drawn is not None:
        cell.copy_tree(drawn)
    elif not black_box.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit("gds_merge: no drawn layout for " + " ".join(sorted(missing)))

for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()

# Without timestamps the same DEF gives the same GDS, byte for byte.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"gds_merge: {gds_file} with {len(placed)} cells from the DEF, black boxes: "
      + " ".join(sorted(layout.cell(index).name for index in placed if layout.cell(index).is_empty())))
