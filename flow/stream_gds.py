# GDS of a routed level: the DEF's wires and vias with the cells' own layouts in place of their LEF views.
# run as: klayout -b -r flow/stream_gds.py -rd in_def=D -rd top=T -rd out=O -rd lyt=L -rd lefs="..." -rd cells="..." -rd blocks="..." -rd empty=REGEX
import os
import re
import sys

import pya

# the LEF reader takes relative paths from the DEF's folder, so every path is made absolute
lef_paths = [os.path.abspath(path) for path in lefs.split()]

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream_gds: no cell {top} in {in_def}")

# drop the LEF views; vias and fill that the DEF made stay
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in cells.split():
    layout.read(path)

# blocks bring their own copies of the kit's cells, which are the same, so theirs replace ours
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in blocks.split():
    layout.read(path, block_options)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

# a cell that the kit ships without layout keeps its LEF outline on the boundary layer, so that a
# mirrored copy is still seen at its place
allowed = re.compile(empty) if empty else None
sizes = {}
for path in lef_paths:
    with open(path) as handle:
        text = handle.read()
    for name, width, height in re.findall(r"MACRO\s+(\S+)(?:(?!\bEND\s+\1\b).)*?\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))
boundary = result.layer(100, 0)
for cell in result.each_cell():
    if cell.is_empty() and allowed and allowed.fullmatch(cell.name) and cell.name in sizes:
        width, height = sizes[cell.name]
        cell.shapes(boundary).insert(pya.DBox(0, 0, width, height))
faults = 0
for cell in result.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        print(f"stream_gds: cell {cell.name} has no layout")
        faults += 1
    if cell.parent_cells() == 0:
        print(f"stream_gds: cell {cell.name} is not placed")
        faults += 1
if faults:
    sys.exit(f"stream_gds: {faults} faults, no GDS written")

result.write(out)
print(f"stream_gds: wrote {out} with {result.cells()} cells")
