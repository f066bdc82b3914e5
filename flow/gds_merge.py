import os
import re
import sys

import klayout.db as db


# Under klayout -r, sys.exit with a message ends with status 0 and prints nothing.
def fail(message):
    print(message, file=sys.stderr, flush=True)
    os._exit(1)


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
    fail(f"gds_merge: {def_file} has no cell {top}")

# BLOCKS
# A hardened block's GDS (block_gds, at the top) has one top cell, named as the block's LEF macro.
blocks = {}
for path in globals().get("block_gds", "").split():
    block = db.Layout()
    block.read(path)
    names = [cell.name for cell in block.top_cells()]
    if len(names) != 1:
        fail(f"gds_merge: {path} has top cells {names}, not one")
    blocks[names[0]] = (path, block)

# CELL LAYOUTS
# Cells placed by the DEF hold only their LEF abstracts. These are replaced by the kit's drawn cells, which
# stay instances. Via cells come from the LEF and DEF and keep their shapes. A block is cleared here and
# read in whole below.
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
    elif not black_box.fullmatch(cell.name) and cell.name not in blocks:
        missing.append(cell.name)
if missing:
    fail("gds_merge: no drawn layout for " + " ".join(sorted(missing)))
unplaced = sorted(name for name in blocks if layout.cell(name) is None or layout.cell(name).cell_index() not in placed)
if unplaced:
    fail("gds_merge: blocks not placed in the DEF: " + " ".join(unplaced))


# The block's GDS brings its own copies of the drawn cells and vias. Under the same name a drawn cell must
# match this level's, or the merge stops, since the block's copy replaces this level's. A via cell that differs
# (each level's grid makes its own vias) is renamed in the block, as BLOCK_NAME, and the block is read from a copy.
def signature(cell):
    box = cell.bbox()
    shapes = sum(cell.shapes(layer).size() for layer in cell.layout().layer_indexes())
    return (box.left, box.bottom, box.right, box.top, shapes, cell.child_instances())


for name, (path, block) in sorted(blocks.items()):
    differ = []
    vias = []
    for cell in block.each_cell():
        ours = layout.cell(cell.name)
        if cell.name == name or ours is None or ours.is_empty():
            continue
        if signature(ours) != signature(cell):
            (vias if cell.name.startswith("VIA") else differ).append(cell)
    if differ:
        fail(f"gds_merge: {path} draws {len(differ)} cells otherwise than {top}: "
             + " ".join(sorted(cell.name for cell in differ)[:10]))
    source = path
    if vias:
        for cell in vias:
            new_name = f"{name}_{cell.name}"
            if layout.cell(new_name) is not None or block.cell(new_name) is not None:
                fail(f"gds_merge: {new_name} exists already")
            block.rename_cell(cell.cell_index(), new_name)
        print(f"gds_merge: {len(vias)} via cells of {name} differ from {top}'s and are renamed: "
              + " ".join(sorted(cell.name for cell in vias)))
        source = f"{gds_file}.{name}.gds"
        copy_options = db.SaveLayoutOptions()
        copy_options.gds2_write_timestamps = False
        block.write(source, copy_options)
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(source, block_options)
    if source != path:
        os.remove(source)
    if layout.cell(name).is_empty():
        fail(f"gds_merge: {name} is empty after reading {path}")

for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()

# Without timestamps the same DEF gives the same GDS, byte for byte.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"gds_merge: {gds_file} with {len(placed)} cells from the DEF, blocks: {' '.join(sorted(blocks)) or 'none'}, "
      + "black boxes: " + " ".join(sorted(layout.cell(index).name for index in placed if layout.cell(index).is_empty())))
