# the 900 MHz product's tile with the decode rules: the rules' patch on the product's
# own sources, laid out again by release 1.2's tile flow on the released outline and pins
name = "dec_tile-decode_rules"
include = ["signoff/dec_tile.limits.toml", "signoff/dec_tile_setup.toml"]
design = "build/eco/decode_rules/900mhz/src/designs/dec_tile.json"
patience = 2

[files]
synth = "build/eco/decode_rules/900mhz/synth/dec_tile/dec_tile.v"
def = "build/eco/decode_rules/900mhz/tile/final.def"
gds = "build/eco/decode_rules/900mhz/tile/final.gds"

# faults planted in the rules of the patched copy, one in each, which the
# testbench must catch
[[fault]]
patch = "eco/decode_rules/faults/900mhz/compat_b3_kept.patch"
fails = "bench"

[[fault]]
patch = "eco/decode_rules/faults/900mhz/branch_map1_dropped.patch"
fails = "bench"

[[fault]]
patch = "eco/decode_rules/faults/900mhz/register_form_sib.patch"
fails = "bench"

[[fault]]
patch = "eco/decode_rules/faults/900mhz/evex_p1_bit_dropped.patch"
fails = "bench"
