# Release 1.6: the decode rules of eco/decode_rules in a new layout of each
# product's tile, and release 1.5's top change made again on each product's
# top with that tile. The change's patch goes on the product's own sources
# (the LOCK change's copy, or the grade's copy), the tile is laid out from the
# patched copy by the product's own tile flow, and the top change's patch then
# goes on the patched copy. Each product builds in build/eco/decode_rules/PRODUCT.
.PHONY: rules rules-product rules-copy rules-tile rules-tile-signoff rules-top rules-top-copy rules-handoff \
    rules-handoff-check rules-rule-cases rules-rule-cases-null

RULES ?= $(RELEASE_RULES)
RULES_SOURCES := eco/$(RULES)
RULES_PATCH := $(RULES_SOURCES)/rtl.patch
RULES_DIR := build/eco/$(RULES)/$(PRODUCT)
RULES_SRC := $(RULES_DIR)/src
RULES_TILE := $(RULES_DIR)/tile
RULES_TILE_NAME_900mhz := dec_tile
RULES_TILE_NAME_1ghz := dec_tile_1ghz
RULES_TILE_NAME := $(RULES_TILE_NAME_$(PRODUCT))
RULES_TILE_CONFIG := $(RULES_SOURCES)/$(RULES_TILE_NAME).toml
RULES_TILE_SIGNOFF := $(RULES_DIR)/signoff/$(RULES_TILE_NAME)
RULES_TOP_DIR := $(RULES_DIR)/top_change
RULES_TOP_CONFIG := $(RULES_SOURCES)/$(PRODUCT_NAME_$(PRODUCT)).toml

rules: rules-900mhz-product rules-1ghz-product

# sources: the product's own copy, patched, with every case file generated
# again from the patched model. The top's RTL and the bench stay as the base's;
# the power workloads keep their stimulus and expected records.
rules-copy: $(RULES_SRC)/patched

RULES_TOP_RTL := $(addprefix rtl/,$(notdir $(filter-out $(TILE_RTL),$(TOP_RTL))))
RULES_STACK_ARGS = --patch $(RULES_PATCH) --holds eco/$(RELEASE_ECO)/rtl.patch \
    --kept $(RULES_TOP_RTL) tb/dec_tb.sv --rewritten $(foreach name,$(TOP_ECO_REWRITTEN),'$(name)') -- $(ECO_COPIED)
RULES_CHANGED_RUNS := random multipass straddle config prefix formats reset order long

$(RULES_SRC)/patched: $(RULES_PATCH) $(PRODUCT_SRC_READY_$(PRODUCT)) eco/$(RELEASE_ECO)/rtl.patch \
    tests/eco_stack_check.py tests/eco_cases_check.py
	rm -rf $(RULES_SRC)
	mkdir -p $(RULES_SRC)
	cp -r $(addprefix $(PRODUCT_SRC_$(PRODUCT))/,$(ECO_COPIED)) $(RULES_SRC)
	rm -f $(RULES_SRC)/tests/cases/*.hex
	find $(RULES_SRC) -name __pycache__ -prune -exec rm -rf {} +
	sed -i 's|$(PRODUCT_SRC_$(PRODUCT))/|$(RULES_SRC)/|g' $(addprefix $(RULES_SRC)/,$(TOP_ECO_REWRITTEN))
	grep -q '"$(RULES_SRC)/tests/cases/"' $(RULES_SRC)/tb/dec_tb.sv
	patch -p1 --no-backup-if-mismatch -d $(RULES_SRC) < $(RULES_PATCH)
	python3 tests/eco_stack_check.py --base $(PRODUCT_SRC_$(PRODUCT)) --copy $(RULES_SRC) $(RULES_STACK_ARGS)
	python3 $(RULES_SRC)/tests/gen_cases.py --out $(RULES_SRC)/tests/cases > $(RULES_SRC)/gen_cases.log
	python3 tests/eco_cases_check.py $(PRODUCT_SRC_$(PRODUCT))/tests/cases $(RULES_SRC)/tests/cases \
	    --new-runs $(RULES_CHANGED_RUNS)
	touch $@

# the tile laid out from the patched copy by the product's own flow: release
# 1.2's for the 900 MHz product, the grade's for the 1 GHz grade. The grade's
# tile then takes its input buffers beside their pins (5_ports): the grade's
# released top has little setup to spare, and a buffer far from its pin loads
# the top's view nets with the wire between them
RULES_TILE_RTL = $(addprefix $(RULES_SRC)/rtl/,$(notdir $(TILE_RTL)))
RULES_RELEASED_LEF_900mhz := $(TILE)/dec_tile.lef
RULES_RELEASED_LEF_1ghz := $(GRADE_TILE)/dec_tile.lef
rules-tile: rules-copy
ifeq ($(PRODUCT),1ghz)
	$(MAKE) grade-tile-layout GRADE_DIR=$(RULES_DIR) GRADE_SRC=$(RULES_SRC) CONSTRAINTS=$(GRADE_SDC) GRADE_TILE_FINAL=5_ports
else
	$(MAKE) gds-tile views-tile TILE=$(RULES_TILE) SYNTH_TILE=$(RULES_DIR)/synth/dec_tile TILE_RTL="$(RULES_TILE_RTL)"
endif
	cmp $(RULES_TILE)/dec_tile.lef $(RULES_RELEASED_LEF_$(PRODUCT)) \
	    || { echo "the new tile's abstract differs from the product's released one"; exit 1; }

# SIGNOFF_ARGS=--record renews a configuration's row of runs/signoff.csv
SIGNOFF_ARGS ?=
rules-tile-signoff: rules-tile
	signoff run $(RULES_TILE_CONFIG) -j $(THREADS) --out $(RULES_TILE_SIGNOFF) $(SIGNOFF_ARGS)

# the top: release 1.5's top change on the product's top, from the patched
# copy and with the new tile, by the top change's own stage and scripts
RULES_TOP_VARIABLES = TOP_ECO=$(RELEASE_TOP_ECO) PRODUCT=$(PRODUCT) TOP_ECO_DIR=$(RULES_TOP_DIR) \
    TOP_ECO_CONFIG=$(RULES_TOP_CONFIG) PRODUCT_SRC_$(PRODUCT)=$(RULES_SRC) \
    PRODUCT_SRC_READY_$(PRODUCT)=$(RULES_SRC)/patched PRODUCT_TILE_$(PRODUCT)=$(RULES_TILE) \
    PRODUCT_TILE_CONFIG_$(PRODUCT)=$(RULES_TILE_CONFIG) PRODUCT_TILE_SIGNOFF_$(PRODUCT)=$(RULES_TILE_SIGNOFF) \
    PRODUCT_TILE_SPARES_USED_$(PRODUCT)= PRODUCT_RELEASED_TOP_$(PRODUCT)=$(PRODUCT_TOP_$(PRODUCT)) \
    TOP_ECO_MASK_SKIP=dec_tile

rules-top: rules-tile-signoff
	$(MAKE) top-eco-product $(RULES_TOP_VARIABLES)

rules-top-copy: rules-copy
	$(MAKE) top-eco-copy $(RULES_TOP_VARIABLES)

# the product's hand-off set in build/handoff/PRODUCT, and its check
rules-handoff: rules-tile
	$(MAKE) top-eco-handoff $(RULES_TOP_VARIABLES)

rules-handoff-check:
	$(MAKE) top-eco-handoff-check $(RULES_TOP_VARIABLES)

# The directed cases of the rules on release 1.5's tile function, the
# product's base copy: the copy's bench and cases run there, and every record
# of the directed cases must fail. The null check runs them on the patched
# copy itself, where the check must fail.
RULES_BASE_RTL := $(RULES_DIR)/base_rtl
RULES_CASES_RTL ?= $(PRODUCT_SRC_$(PRODUCT))
rules-rule-cases: rules-copy
	@mkdir -p $(RULES_BASE_RTL)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    d["files"] = [f.replace(sys.argv[2] + "/", sys.argv[3] + "/") for f in d["files"]]; \
	    d["bench"]["plusargs"] = [p + " +max_errors=100000 +verilator+error+limit+100000" for p in d["bench"]["plusargs"]]; \
	    json.dump(d, open(sys.argv[4], "w"), indent=2)' $(RULES_SRC)/design.json $(RULES_SRC) \
	    $(RULES_CASES_RTL) $(RULES_BASE_RTL)/design.json
	sed 's|^design = .*|design = "$(RULES_BASE_RTL)/design.json"|' $(RULES_TOP_CONFIG) > $(RULES_BASE_RTL)/config.toml
	grep -q '"$(RULES_BASE_RTL)/design.json"' $(RULES_BASE_RTL)/config.toml
	-signoff run $(RULES_BASE_RTL)/config.toml --only bench -j $(THREADS) --out $(RULES_BASE_RTL)/signoff \
	    > $(RULES_BASE_RTL)/signoff.log 2>&1
	@tail -1 $(RULES_BASE_RTL)/signoff.log
	python3 tests/rule_cases_check.py $(RULES_BASE_RTL)/signoff/bench $(RULES_SRC)

rules-rule-cases-null:
	@status=0; $(MAKE) rules-rule-cases RULES_CASES_RTL=$(RULES_SRC) RULES_BASE_RTL=$(RULES_DIR)/base_rtl_null \
	    > $(RULES_DIR)/base_rtl_null.log 2>&1 || status=$$?; tail -8 $(RULES_DIR)/base_rtl_null.log; \
	if [ $$status -ne 0 ] && grep -q "records pass on this RTL" $(RULES_DIR)/base_rtl_null.log; then \
	    echo "the rule-case check fails on the change's own RTL, as it must"; \
	else echo "FAIL: the rule-case check did not fail on the change's own RTL"; exit 1; fi

# the product: tile and its sign-off, the top change with every own script,
# and the directed cases on the base and on the change
rules-product: rules-top rules-rule-cases rules-rule-cases-null

rules-900mhz-%:
	$(MAKE) rules-$* PRODUCT=900mhz

rules-1ghz-%:
	$(MAKE) rules-$* PRODUCT=1ghz CONSTRAINTS=$(GRADE_SDC)

# a picture of the product's new routed tile, kept in runs/decode_rules
.PHONY: rules-picture
RULES_PICTURE := runs/$(RULES)/dec_tile_$(PRODUCT).png
rules-picture: $(RULES_PICTURE)

$(RULES_PICTURE): $(RULES_TILE)/final.odb flow/tile/picture.tcl
	@mkdir -p $(@D)
	env QT_QPA_PLATFORM=offscreen TILE_LEFS="$(LEFS)" TILE_DEF=$(RULES_TILE)/final.def \
	    TILE_IMAGE=$(RULES_TILE)/routed_full.png openroad -exit -no_init flow/tile/picture.tcl \
	    > $(RULES_TILE)/picture_routed.log 2>&1
	convert $(RULES_TILE)/routed_full.png -colors 64 $@
