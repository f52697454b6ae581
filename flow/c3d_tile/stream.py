import os
import re
import sys

import pya

design = os.environ["DESIGN"]
allowed_empty = re.compile(os.environ["ALLOW_EMPTY"])

# DEF with the platform's layer map, the LEF views given by absolute path, so that no via is lost wherever the
# DEF lies
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(os.environ["DEF"], options)

# cell layouts
# The cells keep their instances; each abstract from the LEF is emptied and takes the kit's layout of the same
# name.
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in os.environ["CELL_GDS"].split():
    layout.read(gds)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(layout.cell(design))

# The memories have no layout in the kit and stay empty cells; every other cell must have one.
faults = 0
for cell in result.each_cell():
    if cell.name == design:
        continue
    if cell.is_empty():
        if allowed_empty.match(cell.name):
            print(f"stream: {cell.name} has no layout and stays an empty cell")
        else:
            print(f"stream: {cell.name} has no layout")
            faults += 1
    if cell.parent_cells() == 0:
        print(f"stream: {cell.name} is placed nowhere")
        faults += 1
if faults:
    sys.exit(1)

# without time stamps, so that the same DEF always gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(os.environ["GDS"], save_options)
print(f"stream: {os.environ['GDS']} with {result.cells()} cells")
