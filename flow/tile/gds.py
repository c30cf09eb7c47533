import os
import sys

import klayout.db as db

top_name = os.environ["GDS_TOP"]
def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_OUT"]
lefs = [os.path.abspath(path) for path in os.environ["GDS_LEFS"].split()]
cell_gds = os.environ["GDS_CELLS"].split()

# layer map and DEF options from the platform's technology
# The technology names its LEF relative to the DEF's folder, so a DEF read from
# elsewhere would lose its vias with only a warning: the LEFs are given here
# by absolute path instead.
technology = db.Technology()
technology.load(os.environ["GDS_LYT"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_file}")

# cells as instances
# the LEF views of the library cells are emptied and their drawn layout read
# in; every other cell below the top is a via of the DEF or the LEF
library_cells = set()
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.name in library_cells:
        cell.clear()
for path in cell_gds:
    layout.read(path)

called = [layout.cell(index) for index in top.called_cells()]
empty = [cell.name for cell in called if cell.is_empty()]
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")
vias = [cell.name for cell in called if cell.name not in library_cells]
if not vias:
    sys.exit("gds: the DEF's vias were not resolved")

# only the tile's own tree is written
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
# no date in the header, so that the same layout streams to the same bytes
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print(f"gds: {top_name} with {len(called) - len(vias)} library cells and {len(vias)} vias below it, to {out_file}")
