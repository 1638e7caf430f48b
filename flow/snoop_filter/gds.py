# snoop_filter GDS

import os
import re
import sys

import pya

# klayout -rd: design_name, in_def, tech_file, cell_gds, slice_gds, out_file
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
errors = 0

# Read the DEF with the LEF abstracts that the technology file names.
technology = pya.Technology()
technology.load(tech_file)
layout = pya.Layout()
layout.read(in_def, technology.load_layout_options)
top = layout.cell(design_name)
print(f"gds: read {in_def}")

# The reader puts the top-level pins on the pin purpose (datatype 251) alone, but a pin is metal: a
# wire that leaves a pin through a via at once has no other metal there on its layer. Draw each pin
# shape of the top cell on its layer's drawing purpose (datatype 0) as well.
pin_shapes = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawing = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing).insert(shape.polygon)
            pin_shapes += 1
print(f"gds: {pin_shapes} top-level pin shapes drawn on their drawing layers")

# Empty every cell below the top but the vias, whose shapes come from the DEF, and fill the
# kit's cells from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
kit_cells = set()
for path in cell_gds.split():
    kit = pya.Layout()
    kit.read(path)
    kit_cells.update(cell.name for cell in kit.each_cell())
    layout.read(path)
    print(f"gds: merged {path}")

# Take the slice's cell from its own GDS. The kit's cells in that file are already here, so they are
# emptied before the merge rather than drawn twice. Its vias and other cells whose names clash with
# the top's get the slice's name in front.
slice_layout = pya.Layout()
slice_layout.read(slice_gds)
renamed = 0
for cell in slice_layout.each_cell():
    if cell.name == "sf_slice":
        continue
    if cell.name in kit_cells:
        cell.clear()
    elif layout.has_cell(cell.name) and not cell.is_empty():
        cell.name = "sf_slice_" + cell.name
        renamed += 1
merged_slice = os.path.splitext(out_file)[0] + "_slice.gds"
slice_layout.write(merged_slice)
layout.read(merged_slice)
os.remove(merged_slice)
print(f"gds: merged {slice_gds}, {renamed} of its cells renamed")

# Copy the top's tree alone into the output and check that every cell has a layout.
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design_name).copy_tree(top)
for cell in output.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"gds: {cell.name} has no layout, as allowed")
        else:
            print(f"ERROR: {cell.name} has no layout")
            errors += 1
    if cell.name != design_name and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
output.write(out_file)
print(f"gds: wrote {out_file}")
sys.exit(1 if errors else 0)
