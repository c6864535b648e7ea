import os
import sys

import klayout.db as db


def files(name):
    return os.environ[name].split()


technology = db.Technology()
technology.load(os.environ["FLOW_LAYER_TECH"])
options = technology.load_layout_options
lefdef = options.lefdef_config

# The technology file names its LEF relative to the DEF's folder, and a DEF read from
# elsewhere then loses its vias with only a warning. The LEF files are given in full.
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.abspath(path) for path in
                    [os.environ["FLOW_TECH_LEF"], os.environ["FLOW_SC_LEF"]] + files("FLOW_MACRO_LEFS")]
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(os.environ["FLOW_DEF"], options)
top = layout.top_cell()

# cell and SRAM layouts
library = db.Layout()
for path in files("FLOW_GDS_FILES"):
    library.read(path)
# Only the cells that the DEF placed are filled in, since copying adds their subcells.
missing = []
for cell in [layout.cell(index) for index in top.each_child_cell()]:
    source = library.cell(cell.name)
    if source is None:
        if not cell.is_empty() or cell.child_cells():
            continue
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
if missing:
    sys.exit("gds: no layout for " + ", ".join(sorted(missing)))

# Pin shapes go on the drawing datatype too, so that wires of the level above that end on a
# pin meet metal.
for number in range(68, 73):
    pins = layout.find_layer(number, 16)
    if pins is not None:
        top.shapes(layout.layer(number, 20)).insert(top.shapes(pins))

layout.write(os.environ["FLOW_GDS"])
print(f"gds {top.name}: {layout.cells()} cells, written to {os.environ['FLOW_GDS']}")
