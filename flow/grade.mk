# The 1 GHz grade: release 1.3's function built again, base layers included,
# at a clock of 1.000 ns on release 1.3's die, tile outline, pins, bumps and
# grid. Its constraints are in constraints/1ghz, its sources a patched copy
# made as the change stage makes it, and everything it builds is in
# build/1ghz.
.PHONY: gap-table

GRADE := 1ghz
GRADE_DIR := build/$(GRADE)
GRADE_SDC := constraints/$(GRADE)

# The gap: release 1.3's final layouts and constraints with the clock at
# 1.000 ns, the tile alone with its own constraints (release 1.3's budgets),
# the top alone with the tile's views, and the block flat with every tile's own
# netlist and parasitics; setup at SS, hold at SS and FF, both modes.
# tests/timing/gap.tcl tables the failing endpoints by class.
GAP := $(GRADE_DIR)/gap
GAP_TILE := build/eco/$(RELEASE_ECO)/tile
GAP_TOP := build/eco/$(RELEASE_ECO)/top
GAP_TOP_SPEF := build/eco/$(RELEASE_ECO)/flat/dec_top_final.spef
GAP_RUNS := $(foreach level,tile top flat,$(foreach mode,func shift,$(foreach corner,slow fast,$(level)_$(mode)_$(corner))))
GAP_REPORTS := $(foreach run,$(GAP_RUNS),$(GAP)/$(run).rpt)
GAP_LIBS_tile = $(FLAT_LIBS_$(1))
GAP_LIBS_top = $(FLAT_LIBS_$(1)) $(GAP_TILE)/dec_tile_$(if $(filter slow,$(1)),SS,FF).lib
GAP_LIBS_flat = $(FLAT_LIBS_$(1))

gap-table: $(GAP)/gap.rst

# release 1.3's constraints with the clock at 1.000 ns
$(GAP)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed 's/-period 1111 /-period 1000 /' $< > $@
	@case $* in *.func) grep -q -- '-period 1000 ' $@ || { echo "no clock of 1111 ps in $<"; rm $@; exit 1; };; esac

$(GAP)/%.rpt: $(FLAT_MENDED) $(GAP_TILE)/final.v $(GAP_TILE)/dec_tile.spef $(GAP_TOP)/final.v $(GAP_TOP_SPEF) \
    tests/timing/gap.tcl $(foreach level,tile top,$(foreach mode,func shift,$(GAP)/sdc/dec_$(level).$(mode).sdc))
	@set -- $(subst _, ,$*); \
	env GAP_LEVEL=$$1 GAP_MODE=$$2 GAP_CORNER=$$3 \
	    GAP_LIBS="$$(case $$1-$$3 in tile-slow) echo '$(call GAP_LIBS_tile,slow)';; tile-fast) echo '$(call GAP_LIBS_tile,fast)';; \
	        top-slow) echo '$(call GAP_LIBS_top,slow)';; top-fast) echo '$(call GAP_LIBS_top,fast)';; \
	        flat-slow) echo '$(call GAP_LIBS_flat,slow)';; flat-fast) echo '$(call GAP_LIBS_flat,fast)';; esac)" \
	    GAP_SDC=$$([ $$1 = tile ] && echo $(GAP)/sdc/dec_tile.$$2.sdc || echo $(GAP)/sdc/dec_top.$$2.sdc) \
	    GAP_TILE_NETLIST=$(GAP_TILE)/final.v GAP_TILE_SPEF=$(GAP_TILE)/dec_tile.spef \
	    GAP_TOP_NETLIST=$(GAP_TOP)/final.v GAP_TOP_SPEF=$(GAP_TOP_SPEF) GAP_OUT=$@ \
	    sta -no_init -exit -threads 1 tests/timing/gap.tcl > $(GAP)/$*.log 2>&1 \
	    || { tail -20 $(GAP)/$*.log; echo "FAIL gap run $*, see $(GAP)/$*.log"; exit 1; }
	@grep -q "^GAP DONE" $@ || { echo "FAIL: $@ has no GAP DONE"; exit 1; }

$(GAP)/gap.rst: $(GAP_REPORTS) tests/timing/gap_table.py
	python3 tests/timing/gap_table.py $(GAP_REPORTS) > $@.new && mv $@.new $@
	@cat $@

# sources: release 1.3's, that is the change's patch on release 1.2's RTL, in a
# copy of the grade's own made as the change stage makes its copy (cases
# generated again there from the patched model); the grade's design files then
# set the clock to 1.000 ns and +period_ns=1.0 on every bench run
.PHONY: grade grade-source grade-tile grade-tile-layout grade-top grade-signoff grade-checks grade-early grade-place grade-handoff \
    grade-iso-check
GRADE_PERIOD_NS := 1.0
# threshold voltages on the routed levels: recovery keeps this setup margin in
# ps, and the hold stage aims at the hold margin while keeping its own setup
# margin at the cells that it changes
GRADE_VT_MARGIN := 15
GRADE_VT_HOLD := VT_HOLD_MARGIN=2 VT_HOLD_SETUP_MARGIN=5
GRADE_SRC := $(GRADE_DIR)/src
# the tile stage that the final database takes: 5_vt, or 5_ports for a tile
# whose input buffers move beside their pins after it
GRADE_TILE_FINAL ?= 5_vt
grade-source: $(GRADE_SRC)/ready

$(GRADE_SRC)/ready: eco/$(RELEASE_ECO)/rtl.patch $(wildcard rtl/*.sv tb/*.sv model/*.py tests/*.py designs/*.json doc/spec.rst) \
    design.json tests/grade_design.py
	$(MAKE) eco-copy ECO=$(RELEASE_ECO) ECO_DIR=$(GRADE_DIR)
	python3 tests/grade_design.py --period-ns $(GRADE_PERIOD_NS) --constraints $(GRADE_SDC) $(GRADE_SRC)/design.json $(GRADE_SRC)/designs/dec_tile.json
	touch $@

# layout: the flow of the released base with the grade's constraints, sources
# and folders, and the spare groups placed with the design at both levels
GRADE_TILE := $(GRADE_DIR)/tile
GRADE_TOP := $(GRADE_DIR)/top
GRADE_VARIABLES = CONSTRAINTS=$(GRADE_SDC) SYNTH_TILE=$(GRADE_DIR)/synth/dec_tile TILE=$(GRADE_TILE) TOP=$(GRADE_TOP) \
    TILE_RTL="$(addprefix $(GRADE_SRC)/,$(TILE_RTL))" TOP_RTL="$(addprefix $(GRADE_SRC)/,$(TOP_RTL))" \
    TILE_SPARES_EARLY=flow/tile/spares_early.tcl TOP_SPARES_EARLY=flow/top/spares_early.tcl \
    TOP_TILE_LEF=$(GRADE_TILE)/dec_tile.lef TOP_TILE_LIB=$(GRADE_TILE)/dec_tile_SS.lib \
    TOP_TILE_FAST_LIB=$(GRADE_TILE)/dec_tile_FF.lib TOP_TILE_GDS=$(GRADE_TILE)/final.gds \
    TOP_SOURCES=$(GRADE_TOP)/dec_top_sources.toml TOP_REPAIR_PLACE="$(PNR_REPAIR_GRADE_PLACE)" \
    TILE_FINAL_INPUT=$(GRADE_TILE_FINAL) TOP_FINAL_ENV="VT_MARGIN=$(GRADE_VT_MARGIN) $(GRADE_VT_HOLD)"

grade-tile: grade-source
	$(MAKE) grade-tile-layout

grade-tile-layout:
	$(MAKE) gds-tile views-tile $(GRADE_VARIABLES)

grade-top: grade-tile
	$(MAKE) gds-top $(GRADE_VARIABLES)
	cmp $(GRADE_TOP)/dec_top_sources.toml signoff/dec_top_sources.toml \
	    || { echo "the grade's bump sources differ from signoff/dec_top_sources.toml"; exit 1; }

# threshold voltage recovery on the routed tile, ahead of its final database:
# SLVT stays only where the setup margin binds (the top's final stage runs the
# same recovery)
$(TILE)/5_vt.sum: $(TILE)/5_route.odb $(TILE_LOAD) flow/tile/vt_recover.tcl flow/vt_recover.tcl FORCE
	$(call stamp,$(PNR) $(GRADE_VT_MARGIN) $(GRADE_VT_HOLD))

$(TILE)/5_vt.odb: $(TILE)/5_vt.sum
	$(call run_logged,$(TILE)/5_vt.log,$(TILE_ENV) TILE_DB=$(TILE)/5_route.odb TILE_OUT=$(TILE)/5_vt \
	    VT_MARGIN=$(GRADE_VT_MARGIN) $(GRADE_VT_HOLD) $(PNR) flow/tile/vt_recover.tcl)
	@cat $(TILE)/5_vt.vt.rpt
	@tail -1 $(TILE)/5_vt.hold.rpt

# input buffers beside their pins on the routed tile, after the threshold
# voltages (flow/tile/port_buffers.tcl): an input whose pin reaches its buffer
# over more than PORT_BUFFER_REACH um of wire
PORT_BUFFER_REACH ?= 10
$(TILE)/5_ports.sum: $(TILE)/5_vt.odb $(TILE_LOAD) flow/tile/port_buffers.tcl flow/vt_recover.tcl flow/hold_route.tcl FORCE
	$(call stamp,$(PNR) $(PORT_BUFFER_REACH) $(GRADE_VT_MARGIN) $(GRADE_VT_HOLD))

$(TILE)/5_ports.odb: $(TILE)/5_ports.sum
	$(call run_logged,$(TILE)/5_ports.log,$(TILE_ENV) TILE_DB=$(TILE)/5_vt.odb TILE_OUT=$(TILE)/5_ports \
	    PORT_BUFFER_REACH=$(PORT_BUFFER_REACH) VT_MARGIN=$(GRADE_VT_MARGIN) $(GRADE_VT_HOLD) $(PNR) flow/tile/port_buffers.tcl)
	@tail -2 $(TILE)/5_ports.ports.rpt
	@tail -1 $(TILE)/5_ports.setup.rpt
	@tail -1 $(TILE)/5_ports.hold.rpt

# sign-off of each level with the grade's configuration, the tile first, since
# the top's configuration reads the tile's report
GRADE_SIGNOFF := $(GRADE_DIR)/signoff
grade-signoff: grade-tile grade-top
	signoff run signoff/dec_tile_$(GRADE).toml -j $(THREADS) --out $(GRADE_SIGNOFF)/dec_tile_$(GRADE)
	signoff run signoff/dec_top_$(GRADE).toml -j $(THREADS) --out $(GRADE_SIGNOFF)/dec_top_$(GRADE)

# Every own script on the grade's layouts and sources: the hand-off set,
# floorplan and spare items, scan shift, four-state runs, the isolation check,
# power and drop, SLVT share, flat timing at 1.000 ns, the tile budgets, the
# hand-off check and the power report. The power runs use the testbench's
# period setting; the grade's tables and drop maps are kept in runs/1ghz.
GRADE_HANDOFF := $(GRADE_DIR)/handoff
GRADE_RECORD := runs/$(GRADE)
GRADE_CHECK_VARIABLES = CONSTRAINTS=$(GRADE_SDC) \
    HANDOFF=$(GRADE_HANDOFF) HANDOFF_TILE=$(GRADE_TILE) HANDOFF_TOP=$(GRADE_TOP) HANDOFF_RTL=$(GRADE_SRC)/rtl \
    CHECKS=$(GRADE_DIR)/checks CHECK_SPARES=yes CHECK_HANDOFF=$(GRADE_HANDOFF) \
    CHECK_TILE_DEF=$(GRADE_TILE)/final.def CHECK_TOP_DEF=$(GRADE_TOP)/final.def \
    CHECK_TOP_TILE_LEF=$(GRADE_TILE)/dec_tile.lef SCAN_TILE=$(GRADE_TILE)/final SCAN_TOP=$(GRADE_TOP)/final \
    XPROP_SOURCES=$(GRADE_SRC)/ XPROP_TILE_NETLIST=$(GRADE_TILE)/final.v XPROP_TOP_NETLIST=$(GRADE_TOP)/final.v \
    ISO_DESIGN=$(GRADE_SRC)/design.json ISO_CHECKER=$(GRADE_SRC)/tb/dec_iso_check.sv \
    POWER=$(GRADE_DIR)/power POWER_SOURCES=$(GRADE_SRC)/ POWER_PLUSARGS=+period_ns=$(GRADE_PERIOD_NS) \
    POWER_TILE_DIR=$(GRADE_TILE) POWER_TOP_DIR=$(GRADE_TOP) POWER_TILE_DESIGN=$(GRADE_SRC)/designs/dec_tile.json \
    POWER_TILE_CONFIG=signoff/dec_tile_$(GRADE).toml POWER_REPORT_TILE=$(GRADE_SIGNOFF)/dec_tile_$(GRADE) \
    POWER_REPORT_TOP=$(GRADE_SIGNOFF)/dec_top_$(GRADE) POWER_REPORT=$(GRADE_HANDOFF)/power POWER_RECORD=$(GRADE_RECORD) \
    FLAT=$(GRADE_DIR)/flat BUDGET_TILE_SDC=$(GRADE_SDC)/dec_tile.func.sdc

grade-handoff: grade-tile grade-top
	$(MAKE) handoff-set $(GRADE_CHECK_VARIABLES)

grade-checks: grade-tile grade-top
	@mkdir -p $(GRADE_RECORD)
	$(MAKE) handoff-set $(GRADE_CHECK_VARIABLES)
	$(MAKE) checks power slvt-share flat-timing tile-budgets handoff-check-set $(GRADE_CHECK_VARIABLES)
	$(MAKE) power-report $(GRADE_CHECK_VARIABLES)
	$(MAKE) grade-pins

# the grade drops in for the 900 MHz product: the abstracts of both levels
# have release 1.3's outline and every pin with the same name, direction,
# layers and shapes
.PHONY: grade-pins
grade-pins: $(TOP_VIEWS)/dec_top.lef $(ECO_TILE)/dec_tile.lef
	python3 tests/grade_pins.py $(TOP_VIEWS)/dec_top.lef $(GRADE_HANDOFF)/dec_top.lef
	python3 tests/grade_pins.py $(ECO_TILE)/dec_tile.lef $(GRADE_HANDOFF)/dec_tile.lef

# the isolation check on a fresh copy of the grade's sources, made as the
# grade's own is, so that a fault planted in rtl/ reaches it and no case file
# of an earlier copy stands in
GRADE_ISO := $(GRADE_DIR)/iso
grade-iso-check:
	rm -rf $(GRADE_ISO)
	$(MAKE) eco-copy ECO=$(RELEASE_ECO) ECO_DIR=$(GRADE_ISO)
	python3 tests/grade_design.py --period-ns $(GRADE_PERIOD_NS) --constraints $(GRADE_SDC) \
	    $(GRADE_ISO)/src/design.json $(GRADE_ISO)/src/designs/dec_tile.json
	$(MAKE) iso-check $(GRADE_CHECK_VARIABLES) ISO_DESIGN=$(GRADE_ISO)/src/design.json \
	    ISO_CHECKER=$(GRADE_ISO)/src/tb/dec_iso_check.sv

# the grade's tile through placement, and sign-off's early checks on it
grade-place: grade-source
	$(MAKE) $(GRADE_TILE)/3_place.odb $(GRADE_VARIABLES)

grade-early: grade-place
	signoff run signoff/dec_tile_$(GRADE).toml --early $(GRADE_TILE)/3_place.def --out $(GRADE_SIGNOFF)/early_tile

# the grade from its sources to its sign-off and every own script
grade: grade-signoff grade-checks

# pictures of the grade's routed levels, kept in runs/1ghz
.PHONY: grade-pictures
grade-pictures: $(GRADE_RECORD)/dec_tile_routed.png $(GRADE_RECORD)/dec_top_routed.png

$(GRADE_RECORD)/dec_tile_routed.png: $(GRADE_TILE)/final.odb flow/tile/picture.tcl
	@mkdir -p $(@D)
	env QT_QPA_PLATFORM=offscreen TILE_LEFS="$(LEFS)" TILE_DEF=$(GRADE_TILE)/final.def \
	    TILE_IMAGE=$(GRADE_TILE)/routed_full.png openroad -exit -no_init flow/tile/picture.tcl > $(GRADE_TILE)/picture_routed.log 2>&1
	convert $(GRADE_TILE)/routed_full.png -colors 64 $@

$(GRADE_RECORD)/dec_top_routed.png: $(GRADE_TOP)/final.odb flow/top/image.tcl
	@mkdir -p $(@D)
	env QT_QPA_PLATFORM=offscreen TOP_LEFS="$(LEFS)" TILE_LEF=$(GRADE_TILE)/dec_tile.lef IMAGE_DEF=$(GRADE_TOP)/final.def \
	    IMAGE_KIND=routed IMAGE_PNG=$(GRADE_TOP)/routed_large.png openroad -exit -no_init flow/top/image.tcl \
	    > $(GRADE_TOP)/picture_routed.log 2>&1
	convert $(GRADE_TOP)/routed_large.png -resize 1600x -colors 64 $@

# the grade's power report and its drop maps kept in runs/1ghz
.PHONY: grade-report-runs
grade-report-runs:
	cp $(GRADE_HANDOFF)/power/power_ir.txt $(GRADE_RECORD)/power_ir.txt
	cp $(foreach level,tile top,$(foreach net,VDD VSS,$(GRADE_HANDOFF)/power/ir_$(level)_$(net).png)) $(GRADE_RECORD)/
