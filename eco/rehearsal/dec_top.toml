# the rehearsal at the top, on the changed tile, against release 1.2's top
include = ["signoff/dec_top.limits.toml", "signoff/dec_top_sources.toml", "signoff/dec_top_setup.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/top/synth/dec_top.v"
def = "build/eco/rehearsal/top/final.def"
gds = "build/eco/rehearsal/top/final.gds"

# the changed tile, with the report of its own sign-off
[[macro]]
name = "dec_tile"
lef = "build/eco/rehearsal/tile/dec_tile.lef"
gds = "build/eco/rehearsal/tile/final.gds"
lib = { slow = "build/eco/rehearsal/tile/dec_tile_SS.lib", typical = "build/eco/rehearsal/tile/dec_tile_TT.lib", fast = "build/eco/rehearsal/tile/dec_tile_FF.lib" }
report = "build/eco/rehearsal/signoff/dec_tile/report.json"

# a metal-only change: base layers, pins and outline as released, and no
# wire or via from V4 up moved
[frozen]
start = "build/top/final.def"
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
