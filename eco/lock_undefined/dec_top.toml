# the top on the tile of the LOCK rule, with no change of its own, against
# release 1.2's top; named apart from the released top, whose pending rows
# are its own
name = "dec_top-lock_undefined"
include = ["signoff/dec_top.limits.toml", "signoff/dec_top_sources.toml", "signoff/dec_top_setup.toml"]
design = "build/eco/lock_undefined/src/design.json"
patience = 4

[files]
synth = "build/eco/lock_undefined/synth/dec_top/dec_top.v"
def = "build/eco/lock_undefined/top/final.def"
gds = "build/eco/lock_undefined/top/final.gds"

# the changed tile, with the report of its own sign-off
[[macro]]
name = "dec_tile"
lef = "build/eco/lock_undefined/tile/dec_tile.lef"
gds = "build/eco/lock_undefined/tile/final.gds"
lib = { slow = "build/eco/lock_undefined/tile/dec_tile_SS.lib", typical = "build/eco/lock_undefined/tile/dec_tile_TT.lib", fast = "build/eco/lock_undefined/tile/dec_tile_FF.lib" }
report = "build/eco/lock_undefined/signoff/dec_tile/report.json"

# no top cell, wire or pin changes: base layers, pins, outline and every
# metal and via layer from V4 up as released
[frozen]
start = "build/top/final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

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
max = 0
