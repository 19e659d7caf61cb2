import os
import re
import sys

import pya

# OPTIONS
# Set by klayout -rd: tech_file, in_def, design_name, in_files, out_file. via_prefix may be left
# empty, which keeps KLayout's own via names.
prefix = globals().get("via_prefix", f"{design_name}_")
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
errors = 0

# DEF
tech = pya.Technology()
tech.load(tech_file)
layout = pya.Layout()
layout.read(in_def, tech.load_layout_options)
top_index = layout.cell(design_name).cell_index()

# KLayout names each via of the DEF VIA_<name>, and a block's GDS holds vias of the same generated
# names drawn to its own sizes. Reading that GDS into this layout would merge the two, so each
# level's vias get the level's name in front.
for cell in layout.each_cell():
    if cell.cell_index() == top_index:
        continue
    if cell.name.startswith("VIA_"):
        cell.name = prefix + cell.name
    elif not cell.name.endswith("_DEF_FILL"):
        cell.clear()

# GDS
# A cell of a GDS file may only fill a cell that the DEF left empty, never one that this level drew.
drawn = {cell.name for cell in layout.each_cell() if not cell.is_empty()}
for path in in_files.split():
    incoming = pya.Layout()
    incoming.read(path)
    for cell in incoming.each_cell():
        if cell.name in drawn and not cell.is_empty():
            print(f"[ERROR] {path}: cell {cell.name} is drawn in this level too and would be merged")
            errors += 1
    layout.read(path)

# OUTPUT
output = pya.Layout()
output.dbu = layout.dbu
top = output.create_cell(design_name)
top.copy_tree(layout.cell(design_name))

for cell in output.each_cell():
    if cell.is_empty() and not allow_empty.match(cell.name):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.name != design_name and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1

output.write(out_file)
print(f"[INFO] {out_file}: {output.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
