# KLayout: klayout -zz -r gds.py -rd design=DEF -rd top=NAME -rd tech=LYT -rd lefs="..." -rd cells="..."
#          -rd blocks="..." -rd allow_empty=REGEX -rd scratch=DIR -rd out=GDS
import os
import re
import sys

import pya

# every LEF by its full path, since the technology file's own LEF path is relative
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"gds: no cell {top} in the DEF")
    sys.exit(1)

for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

kit_names = set()
for name in cells.split():
    kit = pya.Layout()
    kit.read(name)
    kit_names.update(cell.name for cell in kit.each_cell())

# A block's own vias can share a name with the top's and differ in size, so those are renamed
# in a scratch copy of the block before it is read. Each cell read later replaces the one of that
# name, so the kit's cells are read last and stand once.
overwrite = pya.LoadLayoutOptions()
overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name in blocks.split():
    block = pya.Layout()
    block.read(name)
    block_top = block.top_cell()
    renamed = 0
    for cell in block.each_cell():
        if cell.cell_index() == block_top.cell_index() or cell.name in kit_names:
            continue
        if layout.cell(cell.name) is not None:
            cell.name = f"{block_top.name}_{cell.name}"
            renamed += 1
    copy = os.path.join(scratch, os.path.basename(name))
    block.write(copy)
    layout.read(copy, overwrite)
    print(f"gds: {block_top.name} from {name}, {renamed} cells renamed")
for name in cells.split():
    layout.read(name, overwrite)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

allowed = re.compile(allow_empty) if allow_empty else None
errors = 0
for cell in merged.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty():
        if allowed is not None and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays an empty cell")
        else:
            print(f"gds: {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"gds: {cell.name} is not placed in {top}")
        errors += 1

if errors:
    sys.exit(1)
merged.write(out)
print(f"gds: wrote {out} with {merged.cells()} cells")
