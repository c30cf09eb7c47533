include = ["signoff/dec_tile.limits.toml", "signoff/dec_tile_setup.toml"]
design = "designs/dec_tile.json"
patience = 2

[files]
synth = "build/synth/dec_tile/dec_tile.v"
def = "build/tile/final.def"
gds = "build/tile/final.gds"
