# the 900 MHz product's top with the reset configuration change of release 1.5, made
# again on release 1.2's top from the copy with the decode rules, and the new tile
name = "dec_top-decode_rules"
include = ["signoff/dec_top.limits.toml", "signoff/dec_top_sources.toml", "signoff/dec_top_setup.toml"]
design = "build/eco/decode_rules/900mhz/top_change/src/design.json"
patience = 4

# the patched sources synthesized again: equiv and rtl prove the changed
# netlist against them
[files]
synth = "build/eco/decode_rules/900mhz/top_change/synth/dec_top/dec_top.v"
def = "build/eco/decode_rules/900mhz/top_change/top/final.def"
gds = "build/eco/decode_rules/900mhz/top_change/top/final.gds"

# the product's new tile, with the report of its own sign-off
[[macro]]
name = "dec_tile"
lef = "build/eco/decode_rules/900mhz/tile/dec_tile.lef"
gds = "build/eco/decode_rules/900mhz/tile/final.gds"
lib = { slow = "build/eco/decode_rules/900mhz/tile/dec_tile_SS.lib", typical = "build/eco/decode_rules/900mhz/tile/dec_tile_TT.lib", fast = "build/eco/decode_rules/900mhz/tile/dec_tile_FF.lib" }
report = "build/eco/decode_rules/900mhz/signoff/dec_tile/report.json"

# a metal-only change: base layers, pins and outline as released, and no
# wire or via from V4 up moved
[frozen]
start = "build/top/final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# the change's own targets: no cell added, removed, moved or resized, and the
# nets that the change file routes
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

# faults planted in the new reset terms of the patched copy, which the
# testbench must catch
[[fault]]
patch = "eco/decode_rules/faults/top_900mhz/bit0_gate_dropped.patch"
fails = "bench"

[[fault]]
patch = "eco/decode_rules/faults/top_900mhz/bit2_gate_dropped.patch"
fails = "bench"

[[fault]]
patch = "eco/decode_rules/faults/top_900mhz/gates_swapped.patch"
fails = "bench"

[[fault]]
patch = "eco/decode_rules/faults/top_900mhz/reset_inverted.patch"
fails = "bench"
