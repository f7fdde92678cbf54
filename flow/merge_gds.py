import os
import sys

import pya

# Arguments come as KLayout variables (-rd): def_file, gds_file, map_file, lef_files and
# cell_gds, the last two separated by spaces.
for path in [def_file, map_file] + lef_files.split() + cell_gds.split():
    if not os.path.isfile(path):
        sys.exit(f"missing input {path}")

# CELL LAYOUTS
libraries = []
for path in cell_gds.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)

# ROUTED BLOCK
# The DEF is read with the kit's LEFs, named by absolute path, so that no via is lost. Every
# cell with a FOREIGN statement takes its drawn layout from the kit's GDS.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = libraries
config.produce_cell_outlines = False
layout = pya.Layout()
layout.read(def_file, options)

top = layout.top_cell()
if top is None or top.name != top_name:
    sys.exit(f"expected one top cell {top_name}, found {[cell.name for cell in layout.top_cells()]}")

# Every instantiated cell must now hold drawn shapes.
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        empty.append(cell.name)
if empty:
    sys.exit(f"cells without a layout: {' '.join(sorted(empty)[:20])}")

layout.write(gds_file)
print(f"wrote {gds_file}: {layout.cells()} cells, top {top.name}")
