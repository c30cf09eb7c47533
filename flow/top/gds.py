import os
import sys

import klayout.db as db

def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_OUT"]
tile_gds = os.environ["GDS_TILE"]
lefs = [os.path.abspath(path) for path in os.environ["GDS_LEFS"].split()]
cell_gds = os.environ["GDS_CELLS"].split()

# layer map and DEF options from the platform's technology, with the LEFs by absolute path
technology = db.Technology()
technology.load(os.environ["GDS_LYT"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell("dec_top")
if top is None:
    sys.exit(f"gds: no cell dec_top in {def_file}")

# supply pins: the DEF reader draws each bump pad's pin on M9.PIN and puts its net's name on M9.LABEL, the label
# that the layout's port check and chip LVS read, once for each pad
supply_nets = ("VDD", "VSS")
pin_layer = layout.find_layer("M9.PIN")
label_layer = layout.find_layer("M9.LABEL")
if pin_layer is None or label_layer is None:
    sys.exit(f"gds: no M9 pins or labels in {def_file}")
labels = [(shape.text_string, shape.text_pos) for shape in top.shapes(label_layer).each() if shape.is_text()]
pads = []
for net in supply_nets:
    shapes = db.Region([shape.polygon for shape in top.shapes(pin_layer).each() if shape.property(1) == net])
    pads += [(net, pad) for pad in shapes.merged().each()]
unlabelled = [f"{net} at {pad.bbox().center()}" for net, pad in pads
              if not any(text == net and pad.inside(position) for text, position in labels)]
if not pads or unlabelled:
    sys.exit(f"gds: {len(pads)} supply pads on M9, {len(unlabelled)} without their label"
             + (f", such as {unlabelled[0]}" if unlabelled else ""))

# library cells and the tile keep their place as instances; their LEF views are emptied
library_cells = set()
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.name in library_cells or cell.name == "dec_tile":
        cell.clear()
for path in cell_gds:
    layout.read(path)

# the tile's own stream: its library cells are the ones above, and its vias get the tile's prefix, so that
# none of them can merge with a via of the top that has the same name
tile = db.Layout()
tile.read(tile_gds)
if tile.cell("dec_tile") is None:
    sys.exit(f"gds: no cell dec_tile in {tile_gds}")
if abs(tile.dbu - layout.dbu) > 1e-9:
    sys.exit(f"gds: the tile's unit {tile.dbu} differs from the top's {layout.dbu}")
for cell in tile.each_cell():
    if cell.name in library_cells:
        cell.clear()
    elif cell.name != "dec_tile":
        cell.name = "dec_tile_" + cell.name
tile_copy = out_file + ".tile.gds"
tile.write(tile_copy)
layout.read(tile_copy)
os.remove(tile_copy)

called = [layout.cell(index) for index in top.called_cells()]
empty = [cell.name for cell in called if cell.is_empty()]
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")
tiles = [inst for inst in top.each_inst() if inst.cell.name == "dec_tile"]
if len(tiles) != 8:
    sys.exit(f"gds: {len(tiles)} tile instances in dec_top, where there are eight")

# only the top's tree is written
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
# no date in the header, so that the same layout streams to the same bytes
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print(f"gds: dec_top with {len(called)} cells below it, eight tiles of {tile_gds}, {len(pads)} labelled supply pads, "
      f"to {out_file}")
