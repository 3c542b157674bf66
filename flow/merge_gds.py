"""GDS of a level: its final DEF with the layouts of its cells and blocks.

Run as: klayout -zz -rd design_name=TOP -rd in_def=DEF -rd tech_file=LYT
        -rd block_files="A.gds ..." -rd cell_files="B.gds ..."
        -rd allow_empty=REGEX -rd out_file=OUT -r flow/merge_gds.py

A hardened block's GDS holds the standard cells and vias that it uses, under
the same names as the kit's cell GDS and the level's own DEF. Read one after
the other into one layout, cells of one name add up, so every standard cell
and via would be drawn twice and the block would no longer be drawn as in
its own GDS. Here every cell that the DEF names, apart from its vias and
the level itself, is emptied and made a ghost cell, and each file is read
with cells of a name already drawn skipped: a ghost cell takes the first
layout that comes for it, the blocks' first, then the kit's cells. A block's
cell that the DEF draws otherwise under the same name (a via) is renamed in
the block first.
"""

import os
import re
import sys

import klayout.db as kdb

names = globals()
design_name = names["design_name"]
in_def = names["in_def"]
tech_file = names["tech_file"]
out_file = names["out_file"]
block_files = names.get("block_files", "").split()
cell_files = names.get("cell_files", "").split()
allow_empty = names.get("allow_empty", "")

technology = kdb.Technology()
technology.load(tech_file)
layout = kdb.Layout()
layout.read(in_def, technology.load_layout_options)
top = layout.cell(design_name)
if top is None:
    sys.exit(f"merge_gds: {in_def} has no cell {design_name}")

for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()
    cell.ghost_cell = True



def drawn_alike(one, other):
    """Whether two cells draw the same merged shapes on every layer."""
    numbers = {(info.layer, info.datatype) for cell in (one, other) for info in cell.layout().layer_infos()}
    for number in numbers:
        shapes = [kdb.Region(cell.begin_shapes_rec(cell.layout().layer(*number))) for cell in (one, other)]
        if not (shapes[0] ^ shapes[1]).is_empty():
            return False
    return True


options = kdb.LoadLayoutOptions()
options.cell_conflict_resolution = kdb.LoadLayoutOptions.SkipNewCell
for number, path in enumerate(block_files):
    # A via of the block may share its name with one of the level's DEF and
    # be drawn otherwise (pdngen names vias by their cut counts, not their
    # pitch): such a cell is renamed in the block before it is read.
    block = kdb.Layout()
    block.read(path)
    renamed = []
    for cell in block.each_cell():
        mine = layout.cell(cell.name)
        if mine is not None and not mine.is_ghost_cell() and not drawn_alike(mine, cell):
            renamed.append(cell.name)
            cell.name = f"{cell.name}_{block.top_cell().name}"
    if renamed:
        print(f"merge_gds: {path}: renamed {len(renamed)} cells drawn unlike the level's: {' '.join(renamed)}")
        path = f"{out_file}.block{number}.gds"
        block.write(path)
    print(f"merge_gds: reading {path}")
    layout.read(path, options)
for path in cell_files:
    print(f"merge_gds: reading {path}")
    layout.read(path, options)

# Keep the level's own tree only, as a layout of its own
result = kdb.Layout()
result.dbu = layout.dbu
result.create_cell(design_name).copy_tree(top)

errors = 0
pattern = re.compile(allow_empty) if allow_empty else None
for cell in result.each_cell():
    if cell.is_empty() and cell.name != design_name:
        if pattern is not None and pattern.match(cell.name):
            print(f"merge_gds: cell {cell.name} stays empty (allowed)")
        else:
            print(f"merge_gds: ERROR cell {cell.name} has no layout")
            errors += 1
    if cell.name != design_name and cell.parent_cells() == 0:
        print(f"merge_gds: ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"merge_gds: {errors} errors")
result.write(out_file)
print(f"merge_gds: wrote {out_file}")
for number in range(len(block_files)):
    if os.path.exists(f"{out_file}.block{number}.gds"):
        os.remove(f"{out_file}.block{number}.gds")
