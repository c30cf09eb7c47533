# A metal-only change in the top, stacked on a product's released sources and
# layouts. The change lives in eco/NAME: its patch (rtl.patch), a change file
# and a sign-off configuration for each product's top (dec_top for the 900 MHz
# product, dec_top_1ghz for the grade) and planted faults. No tile stage runs:
# each product's tile, its views and its sign-off are the released ones. Each
# product builds in build/eco/NAME/PRODUCT.
.PHONY: top-eco top-eco-product top-eco-copy top-eco-synth top-eco-layout top-eco-signoff top-eco-checks \
    top-eco-handoff top-eco-base-cases top-eco-masks top-eco-net-slack top-eco-stack-bad top-eco-stack-outside \
    top-eco-base-cases-null \
    top-eco-handoff-check top-eco-gatesim top-eco-picture

TOP_ECO ?= $(RELEASE_TOP_ECO)
PRODUCT ?= 900mhz
TOP_ECO_SOURCES := eco/$(TOP_ECO)
TOP_ECO_PATCH := $(TOP_ECO_SOURCES)/rtl.patch
TOP_ECO_DIR := build/eco/$(TOP_ECO)/$(PRODUCT)
TOP_ECO_SRC := $(TOP_ECO_DIR)/src
TOP_ECO_TOP := $(TOP_ECO_DIR)/top

# bases: the 900 MHz product is release 1.2's top with the tile of the released
# tile change; the grade is release 1.4's tile and top
PRODUCT_NAME_900mhz := dec_top
PRODUCT_SRC_900mhz := $(ECO_SRC)
PRODUCT_SRC_READY_900mhz := $(ECO_SRC)/patched
PRODUCT_TILE_900mhz := $(ECO_TILE)
PRODUCT_TILE_CONFIG_900mhz := eco/$(RELEASE_ECO)/dec_tile.toml
PRODUCT_TILE_SIGNOFF_900mhz := $(ECO_DIR)/signoff/dec_tile
PRODUCT_TILE_SPARES_USED_900mhz := eco/$(RELEASE_ECO)/dec_tile.eco
PRODUCT_TOP_900mhz := build/top
PRODUCT_RELEASED_TOP_900mhz := $(ECO_TOP)
PRODUCT_CONSTRAINTS_900mhz := constraints
PRODUCT_CHECK_900mhz :=

PRODUCT_NAME_1ghz := dec_top_1ghz
PRODUCT_SRC_1ghz := $(GRADE_SRC)
PRODUCT_SRC_READY_1ghz := $(GRADE_SRC)/ready
PRODUCT_TILE_1ghz := $(GRADE_TILE)
PRODUCT_TILE_CONFIG_1ghz := signoff/dec_tile_1ghz.toml
PRODUCT_TILE_SIGNOFF_1ghz := $(GRADE_SIGNOFF)/dec_tile_1ghz
PRODUCT_TILE_SPARES_USED_1ghz :=
PRODUCT_TOP_1ghz := $(GRADE_TOP)
PRODUCT_RELEASED_TOP_1ghz := $(GRADE_TOP)
PRODUCT_CONSTRAINTS_1ghz := $(GRADE_SDC)
PRODUCT_CHECK_1ghz := POWER_PLUSARGS=+period_ns=$(GRADE_PERIOD_NS) BUDGET_TILE_SDC=$(GRADE_SDC)/dec_tile.func.sdc

TOP_ECO_NAME := $(PRODUCT_NAME_$(PRODUCT))
TOP_ECO_BASE_SRC := $(PRODUCT_SRC_$(PRODUCT))
TOP_ECO_TILE := $(PRODUCT_TILE_$(PRODUCT))
TOP_ECO_BASE_TOP := $(PRODUCT_TOP_$(PRODUCT))
TOP_ECO_CHANGE := $(TOP_ECO_SOURCES)/$(TOP_ECO_NAME).eco
TOP_ECO_CONFIG := $(TOP_ECO_SOURCES)/$(TOP_ECO_NAME).toml
TOP_ECO_SIGNOFF := $(TOP_ECO_DIR)/signoff/$(TOP_ECO_NAME)

# runs that hold the change's own cases; every other run keeps the base's
# expected records
TOP_ECO_NEW_RUNS := config

# both products
top-eco: top-eco-900mhz-product top-eco-1ghz-product

top-eco-product: top-eco-signoff top-eco-checks

# sources: a copy of the product's own, patched, with every case file generated
# again from the patched model. The copy's configuration files and bench name
# the copy's own folders (TOP_ECO_REWRITTEN); every other file keeps the base's
# text, paths that a document quotes included.
top-eco-copy: $(TOP_ECO_SRC)/patched

TOP_ECO_REWRITTEN := design.json designs/*.json tb/dec_tb.sv
TOP_ECO_STACK_ARGS = --patch $(TOP_ECO_PATCH) --holds eco/$(RELEASE_ECO)/rtl.patch \
    --kept $(addprefix rtl/,$(notdir $(TILE_RTL))) --rewritten $(foreach name,$(TOP_ECO_REWRITTEN),'$(name)') \
    -- $(ECO_COPIED)

$(TOP_ECO_SRC)/patched: $(TOP_ECO_PATCH) $(PRODUCT_SRC_READY_$(PRODUCT)) eco/$(RELEASE_ECO)/rtl.patch \
    tests/eco_stack_check.py tests/eco_cases_check.py
	rm -rf $(TOP_ECO_SRC)
	mkdir -p $(TOP_ECO_SRC)
	cp -r $(addprefix $(TOP_ECO_BASE_SRC)/,$(ECO_COPIED)) $(TOP_ECO_SRC)
	rm -f $(TOP_ECO_SRC)/tests/cases/*.hex
	find $(TOP_ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	sed -i 's|$(TOP_ECO_BASE_SRC)/|$(TOP_ECO_SRC)/|g' $(addprefix $(TOP_ECO_SRC)/,$(TOP_ECO_REWRITTEN))
	grep -q '"$(TOP_ECO_SRC)/tests/cases/"' $(TOP_ECO_SRC)/tb/dec_tb.sv
	patch -p1 --no-backup-if-mismatch -d $(TOP_ECO_SRC) < $(TOP_ECO_PATCH)
	python3 tests/eco_stack_check.py --base $(TOP_ECO_BASE_SRC) --copy $(TOP_ECO_SRC) $(TOP_ECO_STACK_ARGS)
	python3 $(TOP_ECO_SRC)/tests/gen_cases.py --out $(TOP_ECO_SRC)/tests/cases > $(TOP_ECO_SRC)/gen_cases.log
	python3 tests/eco_cases_check.py $(TOP_ECO_BASE_SRC)/tests/cases $(TOP_ECO_SRC)/tests/cases \
	    --new-runs $(TOP_ECO_NEW_RUNS)
	touch $@

# the patched top synthesized at the product's constraints, which equivalence
# and the RTL check prove the changed layout against
TOP_ECO_SYNTH := $(TOP_ECO_DIR)/synth/dec_top
TOP_ECO_SDC := $(PRODUCT_CONSTRAINTS_$(PRODUCT))/dec_top.func.sdc
top-eco-synth: $(TOP_ECO_SYNTH)/dec_top.v

$(TOP_ECO_SYNTH)/dec_top.v: $(TOP_ECO_SRC)/patched $(TOP_ECO_BASE_TOP)/synth/dec_tile.lib $(TOP_ECO_SDC) tools/synth.tcl \
    tools/tools.mk
	@mkdir -p $(@D)
	$(call run_logged,$(@D)/synth.log,env SYNTH_TOP=dec_top SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) \
	    SYNTH_LIBS="$(SLOW_LIBS) $(TOP_ECO_BASE_TOP)/synth/dec_tile.lib" \
	    SYNTH_SOURCES="$(addprefix $(TOP_ECO_SRC)/rtl/,$(notdir $(TOP_RTL)))" SYNTH_SDC=$(TOP_ECO_SDC) $(SYNTH))

# the change on the product's routed top, with the product's tile views, and
# the stream merged again with the product's tile stream
top-eco-layout: $(TOP_ECO_TOP)/final.gds

TOP_ECO_TILE_VIEWS := $(TOP_ECO_TILE)/dec_tile.lef $(foreach corner,SS FF,$(TOP_ECO_TILE)/dec_tile_$(corner).lib)

$(TOP_ECO_TOP)/eco.sum: $(TOP_ECO_BASE_TOP)/final.odb $(TOP_ECO_CHANGE) $(TOP_ECO_TILE_VIEWS) flow/top/libs.tcl \
    $(TOP_FLOW_SDC) $(TOP_SDC) flow/top/eco_layers.tcl flow/eco.tcl flow/hold_route.tcl FORCE
	$(call stamp,$(PNR) $(ECO_TOP_LAYER))

$(TOP_ECO_TOP)/final.odb: $(TOP_ECO_TOP)/eco.sum
	$(call run_logged,$(TOP_ECO_TOP)/eco.log,$(TOP_ENV) TILE_LEF=$(TOP_ECO_TILE)/dec_tile.lef \
	    TILE_LIB_SLOW=$(TOP_ECO_TILE)/dec_tile_SS.lib TILE_LIB_FAST=$(TOP_ECO_TILE)/dec_tile_FF.lib \
	    TOP_BUILD=$(TOP_ECO_TOP) ECO_BASE=$(TOP_ECO_BASE_TOP)/final.odb ECO_CHANGE=$(TOP_ECO_CHANGE) \
	    ECO_OUT=$(TOP_ECO_TOP)/eco ECO_TOP_LAYER=$(ECO_TOP_LAYER) $(PNR) flow/top/eco_layers.tcl)
	@sed -n '/^nets routed/,$$p' $(TOP_ECO_TOP)/eco.rpt
	@cat $(TOP_ECO_TOP)/eco.summary.rpt

$(TOP_ECO_TOP)/final.gds: $(TOP_ECO_TOP)/final.odb $(TOP_ECO_TILE)/final.gds flow/top/gds.py
	$(call run_logged,$(TOP_ECO_TOP)/gds.log,env GDS_DEF=$(TOP_ECO_TOP)/final.def GDS_OUT=$@ \
	    GDS_TILE=$(TOP_ECO_TILE)/final.gds GDS_LEFS="$(LEFS) $(TOP_ECO_TILE)/dec_tile.lef" GDS_CELLS="$(CELL_GDS)" \
	    GDS_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt $(LAYOUT_PYTHON) flow/top/gds.py)
	@tail -1 $(TOP_ECO_TOP)/gds.log

# the top's sign-off with the change's configuration; it reads the report of
# the product's own tile sign-off, which the product's release runs
top-eco-signoff: top-eco-synth top-eco-layout $(PRODUCT_TILE_SIGNOFF_$(PRODUCT))/report.json
	signoff run $(TOP_ECO_CONFIG) -j $(THREADS) --out $(TOP_ECO_SIGNOFF) $(SIGNOFF_ARGS)

# every own script on the changed product, with the product's hand-off set in
# build/handoff/PRODUCT
TOP_ECO_HANDOFF := build/handoff/$(PRODUCT)
TOP_ECO_CHECK_VARIABLES = CONSTRAINTS=$(PRODUCT_CONSTRAINTS_$(PRODUCT)) $(PRODUCT_CHECK_$(PRODUCT)) \
    HANDOFF=$(TOP_ECO_HANDOFF) HANDOFF_TILE=$(TOP_ECO_TILE) HANDOFF_TOP=$(TOP_ECO_TOP) HANDOFF_RTL=$(TOP_ECO_SRC)/rtl \
    CHECKS=$(TOP_ECO_DIR)/checks CHECK_SPARES=yes CHECK_HANDOFF=$(TOP_ECO_HANDOFF) \
    CHECK_TILE_DEF=$(TOP_ECO_TILE)/final.def CHECK_TOP_DEF=$(TOP_ECO_TOP)/final.def \
    CHECK_TOP_TILE_LEF=$(TOP_ECO_TILE)/dec_tile.lef CHECK_TILE_SPARES_USED=$(PRODUCT_TILE_SPARES_USED_$(PRODUCT)) \
    CHECK_TOP_SPARES_USED=$(TOP_ECO_CHANGE) SCAN_TILE=$(TOP_ECO_TILE)/final SCAN_TOP=$(TOP_ECO_TOP)/final \
    XPROP_SOURCES=$(TOP_ECO_SRC)/ XPROP_TILE_NETLIST=$(TOP_ECO_TILE)/final.v XPROP_TOP_NETLIST=$(TOP_ECO_TOP)/final.v \
    ISO_DESIGN=$(TOP_ECO_SRC)/design.json ISO_CHECKER=$(TOP_ECO_SRC)/tb/dec_iso_check.sv \
    POWER=$(TOP_ECO_DIR)/power POWER_SOURCES=$(TOP_ECO_SRC)/ POWER_TILE_DIR=$(TOP_ECO_TILE) POWER_TOP_DIR=$(TOP_ECO_TOP) \
    POWER_TILE_DESIGN=$(TOP_ECO_SRC)/designs/dec_tile.json POWER_TILE_CONFIG=$(PRODUCT_TILE_CONFIG_$(PRODUCT)) \
    POWER_REPORT_TILE=$(PRODUCT_TILE_SIGNOFF_$(PRODUCT)) POWER_REPORT_TOP=$(TOP_ECO_SIGNOFF) \
    POWER_REPORT=$(TOP_ECO_HANDOFF)/power POWER_RECORD=$(TOP_ECO_DIR)/runs FLAT=$(TOP_ECO_DIR)/flat

top-eco-handoff: top-eco-copy top-eco-layout
	$(MAKE) handoff-set $(TOP_ECO_CHECK_VARIABLES)

top-eco-checks: top-eco-copy top-eco-layout
	@mkdir -p $(TOP_ECO_DIR)/runs
	$(MAKE) handoff-set $(TOP_ECO_CHECK_VARIABLES)
	$(MAKE) checks power slvt-share flat-timing tile-budgets handoff-check-set $(TOP_ECO_CHECK_VARIABLES)
	$(MAKE) power-report $(TOP_ECO_CHECK_VARIABLES)
	$(MAKE) top-eco-masks top-eco-net-slack top-eco-gatesim

# the bench on the changed final netlists: every run of the copy's design
# file, with its own arguments, on the changed top and the product's tiles
TOP_ECO_GATESIM := $(TOP_ECO_DIR)/gatesim
TOP_ECO_BENCH_RUNS := virus evex15 idle random multipass straddle config prefix formats reset order long
top-eco-gatesim: $(foreach run,$(TOP_ECO_BENCH_RUNS),$(TOP_ECO_GATESIM)/$(run)/done)
	@for run in $(TOP_ECO_BENCH_RUNS); do printf "%-10s %s\n" $$run "$$(tail -1 $(TOP_ECO_GATESIM)/$$run/sim.log)"; done

$(TOP_ECO_GATESIM)/%/done: $(TOP_ECO_TOP)/final.odb $(TOP_ECO_TILE)/final.v $(CELL_MODELS) $(TOP_ECO_SRC)/patched
	@mkdir -p $(@D)
	@rm -f $@
	@arguments="$$(python3 -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	    print(*[run for run in runs if run.split()[0] == "+test=" + sys.argv[2]])' $(TOP_ECO_SRC)/design.json $*)"; \
	[ -n "$$arguments" ] || { echo "FAIL: no run $* in $(TOP_ECO_SRC)/design.json"; exit 1; }; \
	echo "simulating $* on the changed netlists ($$arguments), log in $(@D)/sim.log"; \
	$(SIM) $(TOP_ECO_SRC)/tb/dec_tb.sv $(TOP_ECO_TOP)/final.v $(TOP_ECO_TILE)/final.v $(CELL_MODELS) $$arguments \
	    > $(@D)/sim.log 2>&1 || { tail -20 $(@D)/sim.log; echo "FAIL simulation of $*, see $(@D)/sim.log"; exit 1; }
	@tail -1 $(@D)/sim.log | grep -q "^BENCH PASS" || { tail -20 $(@D)/sim.log; echo "FAIL: no BENCH PASS in $(@D)/sim.log"; exit 1; }
	@touch $@

# The mask lists: the tile as merged into the changed top's stream against the
# product's tile stream, where no layer may differ ("none" names no layer), and
# the changed top's stream against the product's released one over the whole
# hierarchy, where only layers up to M4 and V3 may differ. A top whose tile is
# laid out apart from the released one compares its own cells alone
# (TOP_ECO_MASK_SKIP names the tile).
TOP_ECO_MASKS := $(TOP_ECO_DIR)/masks
TOP_ECO_MASK_SKIP ?=
top-eco-masks: $(TOP_ECO_TOP)/final.gds $(PRODUCT_RELEASED_TOP_$(PRODUCT))/final.gds
	@mkdir -p $(TOP_ECO_MASKS)
	$(LAYOUT_PYTHON) tests/mask_list.py $(TOP_ECO_TILE)/final.gds $(TOP_ECO_TOP)/final.gds --top dec_tile \
	    --layers none --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyp --out $(TOP_ECO_MASKS)/dec_tile.txt
	$(LAYOUT_PYTHON) tests/mask_list.py $(PRODUCT_RELEASED_TOP_$(PRODUCT))/final.gds $(TOP_ECO_TOP)/final.gds --top dec_top \
	    --layers $(ECO_MASK_LAYERS) --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyp --out $(TOP_ECO_MASKS)/dec_top.txt \
	    $(if $(TOP_ECO_MASK_SKIP),--skip-cell $(TOP_ECO_MASK_SKIP))

# setup at SS and hold at FF through every net that the change routed, spare
# tie nets aside, on the changed top with its sign-off's parasitics and the
# product's tile views
TOP_ECO_SLACK := $(TOP_ECO_DIR)/net_slack
top-eco-net-slack: $(TOP_ECO_TOP)/final.odb
	@mkdir -p $(TOP_ECO_SLACK)
	@nets="$$(awk '/^nets routed/ {listed = 1; next} /^nets whose/ {listed = 0} listed {print $$1}' \
	    $(TOP_ECO_TOP)/eco.rpt | grep -v '_low$$')"; \
	[ -n "$$nets" ] || { echo "no routed nets in $(TOP_ECO_TOP)/eco.rpt"; exit 1; }; \
	for corner in slow:SS fast:FF; do \
	    out=$(TOP_ECO_SLACK)/$${corner%%:*}; \
	    libs="$$([ $${corner%%:*} = slow ] && echo '$(SLOW_LIBS)' || echo '$(FAST_LIBS)') $(TOP_ECO_TILE)/dec_tile_$${corner#*:}.lib"; \
	    env NET_SLACK_CORNER=$${corner%%:*} NET_SLACK_LIBS="$$libs" NET_SLACK_NETLIST=$(TOP_ECO_TOP)/final.v \
	        NET_SLACK_TOP=dec_top NET_SLACK_SDC=$(TOP_SDC) NET_SLACK_SPEF=$(TOP_ECO_SIGNOFF)/parasitics/$${corner#*:}.spef \
	        NET_SLACK_NETS="$$nets" NET_SLACK_OUT=$$out.txt sta -no_init -exit tests/timing/net_slack.tcl > $$out.log 2>&1 \
	        && grep -q "NET SLACK DONE" $$out.log || { tail -5 $$out.log; echo "FAIL net slack, see $$out.log"; exit 1; }; \
	done; \
	paste $(TOP_ECO_SLACK)/slow.txt $(TOP_ECO_SLACK)/fast.txt | tee $(TOP_ECO_SLACK)/table.txt

# The change's testbench and cases on release 1.3's function, the product's
# own sources: every run without new cases must pass there, and every mismatch
# in the others must be a record decoded after a reset and before the first
# packet that follows it.
TOP_ECO_BASE_RTL ?= $(TOP_ECO_DIR)/base_rtl
TOP_ECO_CASES_RTL ?= $(TOP_ECO_BASE_SRC)
top-eco-base-cases: top-eco-copy
	@mkdir -p $(TOP_ECO_BASE_RTL)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    d["files"] = [f.replace(sys.argv[2] + "/", sys.argv[3] + "/") for f in d["files"]]; \
	    d["bench"]["plusargs"] = [p + " +max_errors=100000 +verilator+error+limit+100000" for p in d["bench"]["plusargs"]]; \
	    json.dump(d, open(sys.argv[4], "w"), indent=2)' $(TOP_ECO_SRC)/design.json $(TOP_ECO_SRC) \
	    $(TOP_ECO_CASES_RTL) $(TOP_ECO_BASE_RTL)/design.json
	sed 's|"$(TOP_ECO_SRC)/design.json"|"$(TOP_ECO_BASE_RTL)/design.json"|' $(TOP_ECO_CONFIG) > $(TOP_ECO_BASE_RTL)/config.toml
	grep -q '"$(TOP_ECO_BASE_RTL)/design.json"' $(TOP_ECO_BASE_RTL)/config.toml
	-signoff run $(TOP_ECO_BASE_RTL)/config.toml --only bench -j $(THREADS) --out $(TOP_ECO_BASE_RTL)/signoff \
	    > $(TOP_ECO_BASE_RTL)/signoff.log 2>&1
	@tail -1 $(TOP_ECO_BASE_RTL)/signoff.log
	@status=0; python3 tests/eco_base_cases.py $(TOP_ECO_BASE_RTL)/signoff/bench $(TOP_ECO_SRC) \
	    --new-runs $(TOP_ECO_NEW_RUNS) > $(TOP_ECO_BASE_RTL)/runs.txt 2>&1 || status=$$?; \
	cat $(TOP_ECO_BASE_RTL)/runs.txt; exit $$status

# the base-case check seen to fail: the change's own patched RTL in place of
# the base's, on which no run fails
top-eco-base-cases-null:
	@status=0; $(MAKE) top-eco-base-cases TOP_ECO_CASES_RTL=$(TOP_ECO_SRC) TOP_ECO_BASE_RTL=$(TOP_ECO_DIR)/base_rtl_null \
	    > $(TOP_ECO_DIR)/base_rtl_null.log 2>&1 || status=$$?; tail -16 $(TOP_ECO_DIR)/base_rtl_null.log; \
	if [ $$status -ne 0 ] && grep -q "holds new cases, and passes on the base" $(TOP_ECO_DIR)/base_rtl_null/runs.txt; then \
	    echo "the base-case check fails on the change's own RTL, as it must"; \
	else echo "FAIL: the base-case check did not fail on the change's own RTL"; exit 1; fi

# the stack check seen to fail: the change's patch on release 1.2's sources,
# which lack the LOCK term
TOP_ECO_BAD := $(TOP_ECO_DIR)/stack_without_lock
top-eco-stack-bad:
	rm -rf $(TOP_ECO_BAD)
	mkdir -p $(TOP_ECO_BAD)/base $(TOP_ECO_BAD)/copy
	cp -r $(ECO_COPIED) $(TOP_ECO_BAD)/base
	cp -r $(ECO_COPIED) $(TOP_ECO_BAD)/copy
	patch -p1 --no-backup-if-mismatch -d $(TOP_ECO_BAD)/copy < $(TOP_ECO_PATCH)
	@status=0; python3 tests/eco_stack_check.py --base $(TOP_ECO_BAD)/base --copy $(TOP_ECO_BAD)/copy \
	    $(TOP_ECO_STACK_ARGS) > $(TOP_ECO_BAD)/check.log 2>&1 \
	    || status=$$?; cat $(TOP_ECO_BAD)/check.log; \
	if [ $$status -eq 1 ] && grep -q "does not hold the RTL" $(TOP_ECO_BAD)/check.log; then \
	    echo "the stack check fails on a copy without the LOCK term, as it must"; \
	else echo "FAIL: the stack check did not fail on a copy without the LOCK term"; exit 1; fi

# the stack check on a second copy made as top-eco-copy makes it: it passes,
# quoted paths in the documents included, and then fails once for each edit
# outside the patch, one in a document and one in a rewritten file (a line
# added to each)
TOP_ECO_OUTSIDE := $(TOP_ECO_DIR)/stack_outside
top-eco-stack-outside: $(PRODUCT_SRC_READY_$(PRODUCT))
	rm -rf $(TOP_ECO_OUTSIDE)
	mkdir -p $(TOP_ECO_OUTSIDE)
	cp -r $(addprefix $(TOP_ECO_BASE_SRC)/,$(ECO_COPIED)) $(TOP_ECO_OUTSIDE)
	find $(TOP_ECO_OUTSIDE) -name __pycache__ -prune -exec rm -rf {} +
	sed -i 's|$(TOP_ECO_BASE_SRC)/|$(TOP_ECO_OUTSIDE)/|g' $(addprefix $(TOP_ECO_OUTSIDE)/,$(TOP_ECO_REWRITTEN))
	patch -p1 -s --no-backup-if-mismatch -d $(TOP_ECO_OUTSIDE) < $(TOP_ECO_PATCH)
	python3 tests/eco_stack_check.py --base $(TOP_ECO_BASE_SRC) --copy $(TOP_ECO_OUTSIDE) $(TOP_ECO_STACK_ARGS)
	@for name in doc/release.rst tb/dec_tb.sv; do \
	    cp $(TOP_ECO_OUTSIDE)/$$name $(TOP_ECO_OUTSIDE).kept; \
	    echo "// added outside the patch" >> $(TOP_ECO_OUTSIDE)/$$name; \
	    status=0; python3 tests/eco_stack_check.py --base $(TOP_ECO_BASE_SRC) --copy $(TOP_ECO_OUTSIDE) \
	        $(TOP_ECO_STACK_ARGS) > $(TOP_ECO_OUTSIDE).log 2>&1 || status=$$?; \
	    mv $(TOP_ECO_OUTSIDE).kept $(TOP_ECO_OUTSIDE)/$$name; cat $(TOP_ECO_OUTSIDE).log; \
	    if [ $$status -eq 1 ] && grep -qx "FAIL $$name differs from the base outside the patch" \
	        $(TOP_ECO_OUTSIDE).log && [ $$(grep -c '^FAIL' $(TOP_ECO_OUTSIDE).log) -eq 1 ]; then \
	        echo "the stack check fails on a line added to $$name, as it must"; \
	    else echo "FAIL: the stack check did not fail on a line added to $$name alone"; exit 1; fi; \
	done

top-eco-handoff-check:
	$(MAKE) handoff-check-set $(TOP_ECO_CHECK_VARIABLES)

# one step for one product, with that product's constraints, such as
# make top-eco-1ghz-layout or make top-eco-900mhz-base-cases
top-eco-900mhz-%:
	$(MAKE) top-eco-$* PRODUCT=900mhz

top-eco-1ghz-%:
	$(MAKE) top-eco-$* PRODUCT=1ghz CONSTRAINTS=$(GRADE_SDC)

# a picture of the change: its nets alone over the cells, on M2 to M4, in the
# area of the cells that it joins and the tap's driver
PRODUCT_TAP_DRIVER_900mhz := hold16276
PRODUCT_TAP_DRIVER_1ghz := rebuffer275
TOP_ECO_PICTURE := runs/$(TOP_ECO)/change_$(PRODUCT).png
top-eco-picture: $(TOP_ECO_PICTURE)

$(TOP_ECO_PICTURE): $(TOP_ECO_TOP)/final.odb flow/top/change_def.py flow/top/change_image.tcl
	@mkdir -p $(@D) $(TOP_ECO_DIR)/picture
	python3 flow/top/change_def.py $(TOP_ECO_TOP)/final.def $(TOP_ECO_DIR)/picture/change.def \
	    $$(awk '/^nets routed/ {listed = 1; next} /^nets whose/ {listed = 0} listed {print $$1}' $(TOP_ECO_TOP)/eco.rpt)
	env QT_QPA_PLATFORM=offscreen TOP_LEFS="$(LEFS)" TILE_LEF=$(TOP_ECO_TILE)/dec_tile.lef \
	    IMAGE_DEF=$(TOP_ECO_DIR)/picture/change.def IMAGE_PNG=$(TOP_ECO_DIR)/picture/change.png \
	    IMAGE_CELLS="$$(awk '$$1 == "use" {print $$2} $$1 == "connect" {sub(/\/[^\/]+$$/, "", $$2); print $$2}' \
	        $(TOP_ECO_CHANGE) | sort -u) $(PRODUCT_TAP_DRIVER_$(PRODUCT))" \
	    openroad -exit -no_init flow/top/change_image.tcl > $(TOP_ECO_DIR)/picture/change.log 2>&1 \
	    || { tail -5 $(TOP_ECO_DIR)/picture/change.log; exit 1; }
	convert $(TOP_ECO_DIR)/picture/change.png -resize 1000x -colors 64 $@
