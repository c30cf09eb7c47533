# the 1 GHz grade's tile with the decode rules: the rules' patch on the product's
# own sources, laid out again by the grade's tile flow on the released outline and pins
name = "dec_tile_1ghz-decode_rules"
include = ["signoff/dec_tile_1ghz.limits.toml", "signoff/dec_tile_1ghz_setup.toml"]
design = "build/eco/decode_rules/1ghz/src/designs/dec_tile.json"
patience = 2

[files]
synth = "build/eco/decode_rules/1ghz/synth/dec_tile/dec_tile.v"
def = "build/eco/decode_rules/1ghz/tile/final.def"
gds = "build/eco/decode_rules/1ghz/tile/final.gds"

# faults planted in the rules of the patched copy, one in each, which the
# testbench must catch
[[fault]]
patch = "eco/decode_rules/faults/1ghz/compat_b3_kept.patch"
fails = "bench"

[[fault]]
patch = "eco/decode_rules/faults/1ghz/branch_map1_dropped.patch"
fails = "bench"

[[fault]]
patch = "eco/decode_rules/faults/1ghz/register_form_sib.patch"
fails = "bench"

[[fault]]
patch = "eco/decode_rules/faults/1ghz/evex_p1_bit_dropped.patch"
fails = "bench"
