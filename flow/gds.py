# GDS of a routed level: the DEF's wires and pins, with the cells' layouts merged in

import re
import sys
import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The reader draws each LEF macro from its pins and obstructions; those cells are emptied
# and take their layout from the GDS files. The DEF's own vias stay.
macros = set()
for lef in lefs.split():
    with open(lef) as text:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", text.read(), re.M))
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()

sources = {}
for gds_file in gds_files.split():
    source = pya.Layout()
    source.read(gds_file)
    if source.dbu != layout.dbu:
        print("%s has a database unit of %g, not %g" % (gds_file, source.dbu, layout.dbu))
        sys.exit(1)
    for cell in source.each_cell():
        sources.setdefault(cell.name, (source, cell))


# A cell's shapes and instances, copied once, with each child taken by name.
def fill(target, source, source_cell):
    for layer_index in source.layer_indexes():
        shapes = source_cell.shapes(layer_index)
        if not shapes.is_empty():
            target.shapes(layout.layer(source.get_info(layer_index))).insert(shapes)
    for instance in source_cell.each_inst():
        child_name = source.cell(instance.cell_index).name
        child = layout.cell(child_name) or layout.create_cell(child_name)
        if child.is_empty() and child_name in sources:
            fill(child, *sources[child_name])
        array = instance.cell_inst.dup()
        array.cell_index = child.cell_index()
        target.insert(array)


for cell in list(layout.each_cell()):
    if cell.name in macros and cell.is_empty() and cell.name in sources:
        fill(cell, *sources[cell.name])

# Every cell must now be drawn, but for the macros that have no layout.
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith(allow_empty)]
if empty:
    print("cells without a layout: " + " ".join(sorted(empty)))
    sys.exit(1)

output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top.name)
output_top.copy_tree(top)
# No time stamps, so that the same layout always streams to the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
output.write(gds_out, options)
print("wrote %s with %d cells" % (gds_out, output.cells()))
