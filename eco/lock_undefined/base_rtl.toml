# the change's testbench and cases on release 1.2's RTL, which must fail them
include = ["signoff/dec_top.limits.toml", "signoff/dec_top_sources.toml", "signoff/dec_top_setup.toml"]
design = "build/eco/lock_undefined/base_rtl/design.json"
patience = 4
