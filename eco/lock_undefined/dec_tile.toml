# the LOCK rule as a metal-only change in the tile, against release 1.2's tile
include = ["signoff/dec_tile.limits.toml", "signoff/dec_tile_setup.toml"]
design = "build/eco/lock_undefined/src/designs/dec_tile.json"
patience = 2

# the patched sources synthesized again: equiv and rtl prove the changed
# netlist against them
[files]
synth = "build/eco/lock_undefined/synth/dec_tile/dec_tile.v"
def = "build/eco/lock_undefined/tile/final.def"
gds = "build/eco/lock_undefined/tile/final.gds"

# a metal-only change: base layers, pins and outline as released, and no
# wire or via from V4 up moved
[frozen]
start = "build/tile/final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# the change's own targets: five spares used, twelve nets routed (five new,
# six tapped and the group's tie net), no cell added, removed, moved or resized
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
max = 12

# faults planted in the new term of the patched copy, which the testbench
# must catch
[[fault]]
patch = "eco/lock_undefined/faults/modrm_presence_dropped.patch"
fails = "bench"

[[fault]]
patch = "eco/lock_undefined/faults/mod_bit_dropped.patch"
fails = "bench"

[[fault]]
patch = "eco/lock_undefined/faults/gp_gate_dropped.patch"
fails = "bench"
