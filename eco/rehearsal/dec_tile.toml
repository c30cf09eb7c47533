# the rehearsal's change in the tile, against release 1.2's tile
include = ["signoff/dec_tile.limits.toml", "signoff/dec_tile_setup.toml"]
design = "designs/dec_tile.json"
patience = 2

[files]
synth = "build/synth/dec_tile/dec_tile.v"
def = "build/eco/rehearsal/tile/final.def"
gds = "build/eco/rehearsal/tile/final.gds"

# a metal-only change: base layers, pins and outline as released, and no
# wire or via from V4 up moved
[frozen]
start = "build/tile/final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# the change's own targets: three spares used, eight nets routed, no cell
# added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 8
