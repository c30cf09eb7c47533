# the tile of the 1 GHz grade: release 1.3's function (the LOCK change's patch
# on release 1.2's RTL, in the grade's copy of the sources) built again at
# 1.000 ns on release 1.3's outline and pins
include = ["signoff/dec_tile_1ghz.limits.toml", "signoff/dec_tile_1ghz_setup.toml"]
design = "build/1ghz/src/designs/dec_tile.json"
patience = 2

[files]
synth = "build/1ghz/synth/dec_tile/dec_tile.v"
def = "build/1ghz/tile/final.def"
gds = "build/1ghz/tile/final.gds"
