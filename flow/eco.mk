.PHONY: eco eco-copy eco-source eco-tile eco-top eco-signoff eco-checks

# metal-only changes on the final layouts of both levels
# A change lives in eco/NAME: a change file for each level (dec_tile.eco,
# dec_top.eco, either of them empty), a sign-off configuration for each level,
# and any RTL or test change as rtl.patch. It is built in build/eco/NAME.
ECO ?= rehearsal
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

# flat timing, the tile budgets, the scan shift on the new chains and the
# hand-off set with its check, all on the changed layouts
# The layout's own variables (TILE, TOP, TOP_TILE_*) stay as they are, so that
# nothing of the base is built again.
ECO_CHECK_VARIABLES = POWER_TILE_DIR=$(ECO_TILE) POWER_TOP_DIR=$(ECO_TOP) FLAT=$(ECO_DIR)/flat \
    CHECKS=$(ECO_DIR)/checks CHECK_TOP_TILE_LEF=$(ECO_TILE)/dec_tile.lef \
    SCAN_TILE=$(ECO_TILE)/final SCAN_TOP=$(ECO_TOP)/final \
    HANDOFF=$(ECO_DIR)/handoff HANDOFF_TILE=$(ECO_TILE) HANDOFF_TOP=$(ECO_TOP)

eco-checks: eco-tile eco-top
	$(MAKE) flat-timing tile-budgets scan-shift-tile scan-shift-top handoff-set handoff-check $(ECO_CHECK_VARIABLES)
