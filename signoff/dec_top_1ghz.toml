# the top of the 1 GHz grade: spine logic and the eight tiles of the grade,
# release 1.3's function built again at 1.000 ns on release 1.3's die, pins,
# bumps and grid
include = ["signoff/dec_top_1ghz.limits.toml", "signoff/dec_top_sources.toml", "signoff/dec_top_1ghz_setup.toml"]
design = "build/1ghz/src/design.json"
patience = 4

[files]
synth = "build/1ghz/top/synth/dec_top.v"
def = "build/1ghz/top/final.def"
gds = "build/1ghz/top/final.gds"

# the grade's tile, with the report of its own sign-off
[[macro]]
name = "dec_tile"
lef = "build/1ghz/tile/dec_tile.lef"
gds = "build/1ghz/tile/final.gds"
lib = { slow = "build/1ghz/tile/dec_tile_SS.lib", typical = "build/1ghz/tile/dec_tile_TT.lib", fast = "build/1ghz/tile/dec_tile_FF.lib" }
report = "build/1ghz/signoff/dec_tile_1ghz/report.json"

# isolation and slot field faults, planted in the released RTL, which the
# grade's copy of the sources takes up; the checker bound into the top must
# catch them on the grade's copy at 1.000 ns
[[fault]]
patch = "tests/faults/iso_never_set.patch"
command = "make grade-iso-check"
says = "isolation check:"

[[fault]]
patch = "tests/faults/iso_ignores_window.patch"
command = "make grade-iso-check"
says = "isolation check:"

[[fault]]
patch = "tests/faults/iso_clears_late.patch"
command = "make grade-iso-check"
says = "isolation check:"

[[fault]]
patch = "tests/faults/empty_slot_fields_reload.patch"
command = "make grade-iso-check"
says = "isolation check:"
