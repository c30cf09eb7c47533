.PHONY: eco eco-top-unchanged mask-list eco-base-cases eco-net-slack eco-copy eco-source eco-tile eco-top eco-signoff eco-checks

# metal-only changes on the final layouts of both levels
# A change lives in eco/NAME: a change file for each level (dec_tile.eco,
# dec_top.eco, either of them empty), a sign-off configuration for each level,
# and any RTL or test change as rtl.patch. It is built in build/eco/NAME.
# The released change is the default.
ECO ?= $(RELEASE_ECO)
ECO_SOURCES := eco/$(ECO)
ECO_DIR := build/eco/$(ECO)
ECO_TILE := $(ECO_DIR)/tile
ECO_TOP := $(ECO_DIR)/top
# the change keeps to M1 to M4 and their vias
ECO_TOP_LAYER := M4

eco: eco-signoff eco-checks

# RTL, model or test edits: the sources copied and patched, every case file
# generated again there from the patched model, and both levels synthesized
# from the copy, which the change's configurations then name. The copy's
# design files, testbench and case generator read the copy's own files.
ECO_PATCH := $(wildcard $(ECO_SOURCES)/rtl.patch)
ECO_SRC := $(ECO_DIR)/src
ECO_COPIED := rtl tb model tests designs doc design.json
eco-source: $(if $(ECO_PATCH),$(ECO_DIR)/synth/dec_tile/dec_tile.v $(ECO_DIR)/synth/dec_top/dec_top.v)
eco-copy: $(if $(ECO_PATCH),$(ECO_SRC)/patched)

$(ECO_SRC)/patched: $(ECO_PATCH) $(wildcard rtl/*.sv tb/*.sv model/*.py tests/*.py designs/*.json doc/spec.rst) \
    design.json
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)
	rm -rf $(ECO_SRC)/tests/cases/*.hex
	patch -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	sed -i -e 's|"rtl/|"$(ECO_SRC)/rtl/|g; s|"tb/|"$(ECO_SRC)/tb/|g; s|"tests/cases"|"$(ECO_SRC)/tests/cases"|g' \
	    -e 's|"model/|"$(ECO_SRC)/model/|g; s|"doc/|"$(ECO_SRC)/doc/|g' $(ECO_SRC)/design.json $(ECO_SRC)/designs/*.json
	sed -i 's|"tests/cases/"|"$(ECO_SRC)/tests/cases/"|' $(ECO_SRC)/tb/dec_tb.sv
	grep -q '"$(ECO_SRC)/tests/cases/"' $(ECO_SRC)/tb/dec_tb.sv
	python3 $(ECO_SRC)/tests/gen_cases.py --out $(ECO_SRC)/tests/cases > $(ECO_SRC)/gen_cases.log
	touch $@

$(ECO_DIR)/synth/dec_tile/dec_tile.v: $(ECO_SRC)/patched $(TILE_SDC) tools/synth.tcl tools/tools.mk
	@mkdir -p $(@D)
	$(call run_logged,$(@D)/synth.log,env SYNTH_TOP=dec_tile SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) \
	    SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_SOURCES="$(addprefix $(ECO_SRC)/,$(TILE_RTL))" SYNTH_SDC=$(TILE_SDC) $(SYNTH))

$(ECO_DIR)/synth/dec_top/dec_top.v: $(ECO_SRC)/patched $(TOP)/synth/dec_tile.lib $(TOP_SDC) tools/synth.tcl \
    tools/tools.mk
	@mkdir -p $(@D)
	$(call run_logged,$(@D)/synth.log,env SYNTH_TOP=dec_top SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) \
	    SYNTH_LIBS="$(SLOW_LIBS) $(TOP)/synth/dec_tile.lib" SYNTH_SOURCES="$(addprefix $(ECO_SRC)/,$(TOP_RTL))" \
	    SYNTH_SDC=$(TOP_SDC) $(SYNTH))

# the tile: the change, then the final views as the tile flow writes them
eco-tile: $(ECO_TILE)/final.gds $(foreach corner,SS TT FF,$(ECO_TILE)/dec_tile_$(corner).lib)

$(ECO_TILE)/eco.sum: $(TILE)/final.odb $(ECO_SOURCES)/dec_tile.eco $(TILE_LOAD) flow/tile/eco.tcl flow/eco.tcl \
    flow/hold_route.tcl FORCE
	$(call stamp,$(PNR) $(ECO_TOP_LAYER))

$(ECO_TILE)/eco.odb: $(ECO_TILE)/eco.sum
	$(call run_logged,$(ECO_TILE)/eco.log,$(TILE_ENV) TILE_DB=$(TILE)/final.odb ECO_CHANGE=$(ECO_SOURCES)/dec_tile.eco \
	    ECO_OUT=$(ECO_TILE)/eco ECO_TOP_LAYER=$(ECO_TOP_LAYER) $(PNR) flow/tile/eco.tcl)
	@grep "^nets" $(ECO_TILE)/eco.rpt

$(ECO_TILE)/final.odb: $(ECO_TILE)/eco.odb $(TILE_LOAD) flow/tile/final.tcl
	$(call run_logged,$(ECO_TILE)/final.log,$(TILE_ENV) TILE_DB=$(ECO_TILE)/eco.odb TILE_DIR=$(ECO_TILE) \
	    $(PNR) flow/tile/final.tcl)
	@cat $(ECO_TILE)/final.wns.rpt

$(ECO_TILE)/final.gds: $(ECO_TILE)/final.odb flow/tile/gds.py
	$(call run_logged,$(ECO_TILE)/gds.log,env GDS_TOP=dec_tile GDS_DEF=$(ECO_TILE)/final.def GDS_OUT=$@ \
	    GDS_LEFS="$(LEFS)" GDS_CELLS="$(CELL_GDS)" GDS_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(LAYOUT_PYTHON) flow/tile/gds.py)

$(ECO_TILE)/dec_tile_%.lib: $(ECO_TILE)/final.odb $(VIEW_SDC) flow/tile/views.tcl $(VIEW_SETUP)
	$(call run_logged,$(ECO_TILE)/views_$*.log,$(TILE_ENV) TILE_DIR=$(ECO_TILE) VIEW_CORNER=$* \
	    VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_SDC=$(VIEW_SDC) VIEW_SETUP=$(VIEW_SETUP) $(PNR) flow/tile/views.tcl)

# the top, on the changed tile's abstract, views and layout
eco-top: $(ECO_TOP)/final.gds

ECO_TOP_TILE := TILE_LEF=$(ECO_TILE)/dec_tile.lef TILE_LIB_SLOW=$(ECO_TILE)/dec_tile_SS.lib \
    TILE_LIB_FAST=$(ECO_TILE)/dec_tile_FF.lib

$(ECO_TOP)/eco.sum: $(TOP)/final.odb $(ECO_SOURCES)/dec_top.eco $(ECO_TILE)/final.odb \
    $(foreach corner,SS FF,$(ECO_TILE)/dec_tile_$(corner).lib) flow/top/libs.tcl $(TOP_FLOW_SDC) $(TOP_SDC) \
    flow/top/eco.tcl flow/eco.tcl flow/hold_route.tcl FORCE
	$(call stamp,$(PNR) $(ECO_TOP_LAYER))

$(ECO_TOP)/final.odb: $(ECO_TOP)/eco.sum
	$(call run_logged,$(ECO_TOP)/eco.log,$(TOP_ENV) $(ECO_TOP_TILE) TOP_BUILD=$(ECO_TOP) ECO_BASE=$(TOP)/final.odb \
	    ECO_CHANGE=$(ECO_SOURCES)/dec_top.eco ECO_OUT=$(ECO_TOP)/eco ECO_TOP_LAYER=$(ECO_TOP_LAYER) \
	    $(PNR) flow/top/eco.tcl)
	@grep "^nets" $(ECO_TOP)/eco.rpt
	@cat $(ECO_TOP)/eco.summary.rpt

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb $(ECO_TILE)/final.gds flow/top/gds.py
	$(call run_logged,$(ECO_TOP)/gds.log,env GDS_DEF=$(ECO_TOP)/final.def GDS_OUT=$@ GDS_TILE=$(ECO_TILE)/final.gds \
	    GDS_LEFS="$(LEFS) $(ECO_TILE)/dec_tile.lef" GDS_CELLS="$(CELL_GDS)" \
	    GDS_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt $(LAYOUT_PYTHON) flow/top/gds.py)
	@tail -1 $(ECO_TOP)/gds.log

# sign-off of each level with the change's own configuration, the tile first,
# since the top's configuration reads the tile's report
eco-signoff: eco-source eco-tile eco-top
	signoff run $(ECO_SOURCES)/dec_tile.toml -j $(THREADS) --out $(ECO_DIR)/signoff/dec_tile
	signoff run $(ECO_SOURCES)/dec_top.toml -j $(THREADS) --out $(ECO_DIR)/signoff/dec_top

# Every own script on the changed layouts and on the patched sources: the
# hand-off set, floorplan and spare items, scan shift on the chains as changed,
# four-state runs, the isolation check, power and drop, SLVT share, flat timing,
# the tile budgets, the hand-off check and the power report. The released
# The layout's own variables (TILE, TOP, TOP_TILE_*) stay as they are, so that
# nothing of the base is built again.
ECO_ROOT = $(if $(ECO_PATCH),$(ECO_SRC)/)
ECO_HANDOFF = $(ECO_DIR)/handoff
ECO_CHECK_VARIABLES = HANDOFF=$(ECO_HANDOFF) HANDOFF_TILE=$(ECO_TILE) HANDOFF_TOP=$(ECO_TOP) \
    HANDOFF_RTL=$(ECO_ROOT)rtl CHECKS=$(ECO_DIR)/checks CHECK_SPARES=yes CHECK_HANDOFF=$(ECO_HANDOFF) \
    CHECK_TILE_DEF=$(ECO_TILE)/final.def CHECK_TOP_DEF=$(ECO_TOP)/final.def CHECK_TOP_TILE_LEF=$(ECO_TILE)/dec_tile.lef \
    CHECK_TILE_SPARES_USED=$(ECO_SOURCES)/dec_tile.eco CHECK_TOP_SPARES_USED=$(ECO_SOURCES)/dec_top.eco \
    SCAN_TILE=$(ECO_TILE)/final SCAN_TOP=$(ECO_TOP)/final \
    XPROP_SOURCES=$(ECO_ROOT) XPROP_TILE_NETLIST=$(ECO_TILE)/final.v XPROP_TOP_NETLIST=$(ECO_TOP)/final.v \
    ISO_DESIGN=$(ECO_ROOT)design.json ISO_CHECKER=$(ECO_ROOT)tb/dec_iso_check.sv \
    POWER=$(ECO_DIR)/power POWER_SOURCES=$(ECO_ROOT) POWER_TILE_DIR=$(ECO_TILE) POWER_TOP_DIR=$(ECO_TOP) \
    POWER_TILE_DESIGN=$(ECO_ROOT)designs/dec_tile.json POWER_TILE_CONFIG=$(ECO_SOURCES)/dec_tile.toml \
    POWER_REPORT_TILE=$(ECO_DIR)/signoff/dec_tile POWER_REPORT_TOP=$(ECO_DIR)/signoff/dec_top \
    POWER_REPORT=$(ECO_HANDOFF)/power POWER_RECORD=$(if $(filter $(RELEASE_ECO),$(ECO)),runs,$(ECO_DIR)/runs) \
    FLAT=$(ECO_DIR)/flat

eco-checks: eco-source eco-tile eco-top
	$(MAKE) handoff-set $(ECO_CHECK_VARIABLES)
	$(MAKE) checks power slvt-share flat-timing tile-budgets handoff-check-set $(ECO_CHECK_VARIABLES)
	$(MAKE) power-report $(ECO_CHECK_VARIABLES)
	$(MAKE) mask-list eco-top-unchanged

# setup at SS and hold at FF through every net that the tile's change routed,
# tie nets aside, on the base tile and on the changed one
ECO_SLACK := $(ECO_DIR)/net_slack
eco-net-slack: eco-tile
	@mkdir -p $(ECO_SLACK)
	@nets="$$(awk '$$2 == "new" || $$2 == "anew" || $$2 == "branch" {print $$1}' $(ECO_TILE)/eco.rpt | grep -v '_low$$')"; \
	[ -n "$$nets" ] || { echo "no routed nets in $(ECO_TILE)/eco.rpt"; exit 1; }; \
	for level in base:$(TILE) change:$(ECO_TILE); do \
	    for corner in slow:SLOW_LIBS fast:FAST_LIBS; do \
	        out=$(ECO_SLACK)/$${level%%:*}_$${corner%%:*}; \
	        libs="$$([ $${corner%%:*} = slow ] && echo '$(SLOW_LIBS)' || echo '$(FAST_LIBS)')"; \
	        env NET_SLACK_CORNER=$${corner%%:*} NET_SLACK_LIBS="$$libs" NET_SLACK_NETLIST=$${level#*:}/final.v \
	            NET_SLACK_SDC=$(TILE_SDC) NET_SLACK_SPEF=$${level#*:}/dec_tile.spef NET_SLACK_NETS="$$nets" \
	            NET_SLACK_OUT=$$out.txt sta -no_init -exit tests/timing/net_slack.tcl > $$out.log 2>&1 \
	            && grep -q "NET SLACK DONE" $$out.log || { tail -5 $$out.log; echo "FAIL net slack, see $$out.log"; exit 1; }; \
	    done; \
	done; \
	paste $(ECO_SLACK)/base_slow.txt $(ECO_SLACK)/change_slow.txt $(ECO_SLACK)/base_fast.txt $(ECO_SLACK)/change_fast.txt \
	    | awk 'BEGIN {print "net                          setup SS base  change   hold FF base  change"} \
	        {n = split($$0, f, "\t"); for (i = 1; i <= 4; i++) { split(f[i], w, " +"); v[i] = w[3] } \
	        printf "%-28s %13s %7s %13s %7s\n", w[1], v[1], v[2], v[3], v[4]}' | tee $(ECO_SLACK)/table.txt

# The change's testbench and regenerated cases on the base RTL: the copy's
# design file with the base's RTL, every run going on past its first errors.
# Each run that the change's cases should fail must fail here.
ECO_BASE_RTL := $(ECO_DIR)/base_rtl
eco-base-cases: eco-copy
	@mkdir -p $(ECO_BASE_RTL)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    d["files"] = [f.replace(sys.argv[2] + "/", "") for f in d["files"]]; \
	    d["bench"]["plusargs"] = [p + " +max_errors=100000 +verilator+error+limit+100000" for p in d["bench"]["plusargs"]]; \
	    json.dump(d, open(sys.argv[3], "w"), indent=2)' $(ECO_SRC)/design.json $(ECO_SRC) $(ECO_BASE_RTL)/design.json
	-signoff run $(ECO_SOURCES)/base_rtl.toml --only bench -j $(THREADS) --out $(ECO_BASE_RTL)/signoff > $(ECO_BASE_RTL)/signoff.log 2>&1
	@tail -1 $(ECO_BASE_RTL)/signoff.log
	@for log in $(ECO_BASE_RTL)/signoff/bench/run.*.log; do \
	    run=$$(basename $$log .log | sed 's/^run\.//; s/,max_errors=.*//'); test=$${run#test=}; test=$${test%%,*}; \
	    released=$$(($$(wc -l < tests/cases/$$test.exp.hex) - 1)); \
	    printf "%-24s %-5s %6d mismatch lines, %4d beyond the base's %d records\n" "$$run" \
	        "$$(grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log && echo pass || echo FAIL)" \
	        "$$(grep -c '^BENCH FAIL' $$log)" \
	        "$$(grep -o 'expected line [0-9]*' $$log | awk -v n=$$released '$$3 - 1 >= n' | wc -l)" $$released; \
	done | tee $(ECO_BASE_RTL)/runs.txt
	@grep -q FAIL $(ECO_BASE_RTL)/runs.txt || { echo "the change's cases pass on the base RTL"; exit 1; }

# the mask list: each level's stream against the base's, layer by layer, the
# top's merged stream included; a layer that differs outside the change's
# declared ones fails it
ECO_MASK_LAYERS := M1 M2 M3 M4 V1 V2 V3
mask-list: eco-tile eco-top
	@mkdir -p $(ECO_DIR)/masks
	$(LAYOUT_PYTHON) tests/mask_list.py $(TILE)/final.gds $(ECO_TILE)/final.gds --top dec_tile \
	    --layers $(ECO_MASK_LAYERS) --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyp --out $(ECO_DIR)/masks/dec_tile.txt
	$(LAYOUT_PYTHON) tests/mask_list.py $(TOP)/final.gds $(ECO_TOP)/final.gds --top dec_top \
	    --layers $(ECO_MASK_LAYERS) --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyp --out $(ECO_DIR)/masks/dec_top.txt

# With an empty top change the top's own layout stays as released, and its DEF
# must equal the base's byte for byte. The sign-off's frozen check cannot take
# a start equal to the final layout, so this check stands in for it there.
ECO_TOP_START ?= $(TOP)/final.def
eco-top-unchanged: eco-top
	@if grep -v '^[[:space:]]*\(#.*\)\?$$' $(ECO_SOURCES)/dec_top.eco | grep -q .; then \
	    echo "not applicable: the top's change file $(ECO_SOURCES)/dec_top.eco has lines"; \
	elif cmp $(ECO_TOP_START) $(ECO_TOP)/final.def; then \
	    echo "TOP UNCHANGED PASS: $(ECO_TOP)/final.def equals $(ECO_TOP_START)"; \
	else \
	    echo "FAIL: the top's change is empty, but $(ECO_TOP)/final.def differs from $(ECO_TOP_START)"; exit 1; \
	fi
