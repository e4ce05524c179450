# KLayout: klayout -zz -r gds.py -rd design=DEF -rd top=NAME -rd tech=LYT -rd lefs="..." -rd cells="..."
#          -rd allow_empty=REGEX -rd out=GDS
import re
import sys

import pya

# Layout options come from the kit's technology file, whose own LEF path is relative, so every
# LEF is given here by its full path. Without them the vias of the DEF are lost with a warning only.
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

# cell views from the DEF are emptied and replaced by the kit's drawn cells; vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for name in cells.split():
    layout.read(name)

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
