include = ["signoff/dec_top.limits.toml", "signoff/dec_top_sources.toml", "signoff/dec_top_setup.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/top/synth/dec_top.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[macro]]
name = "dec_tile"
lef = "build/tile/dec_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/dec_tile_SS.lib", typical = "build/tile/dec_tile_TT.lib", fast = "build/tile/dec_tile_FF.lib" }

# isolation and slot field faults, caught by the checker bound into the top
[[fault]]
patch = "tests/faults/iso_never_set.patch"
command = "make iso-check"
says = "isolation check:"

[[fault]]
patch = "tests/faults/iso_ignores_window.patch"
command = "make iso-check"
says = "isolation check:"

[[fault]]
patch = "tests/faults/iso_clears_late.patch"
command = "make iso-check"
says = "isolation check:"

[[fault]]
patch = "tests/faults/empty_slot_fields_reload.patch"
command = "make iso-check"
says = "isolation check:"
