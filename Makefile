# constraints: the 900 MHz product's; the 1 GHz grade names its own folder
CONSTRAINTS ?= constraints

include tools/tools.mk
-include flow/top.mk

.PHONY: all tile synth-tile floorplan-tile gpl-tile place-tile cts-tile route-tile spares-tile final-tile gds-tile views-tile \
    check-tile equiv-tile ci-flow early-tile picture-tile picture-routed-tile FORCE
.DELETE_ON_ERROR:

all: tile

# the release: release 1.2's base layers, the LOCK change of eco/$(RELEASE_ECO)
# in the sources of both products, the decode rules of eco/$(RELEASE_RULES) in
# a new layout of both products' tiles, and the metal-only top change of
# eco/$(RELEASE_TOP_ECO) on both products' tops
RELEASE_ECO := lock_undefined
RELEASE_TOP_ECO := reset_config
RELEASE_RULES := decode_rules

# kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS := LVT RVT SLVT
SLOW_LIBS := $(foreach vt,$(VT_FLAVOURS), \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# sources
TILE_RTL := rtl/dec_pkg.sv rtl/dec_clock_gate.sv rtl/dec_align.sv rtl/dec_prefix_scan.sv \
    rtl/dec_format.sv rtl/dec_extract.sv rtl/dec_tile_ctrl.sv rtl/dec_tile.sv
TILE_SDC := $(CONSTRAINTS)/dec_tile.func.sdc
TILE_FLOW_SDC := $(CONSTRAINTS)/dec_tile.flow.sdc

# A stage is redone when the content of its inputs changes, not their dates:
# each stage depends on a stamp that holds the hash of its inputs and settings,
# and the stamp is rewritten only when that hash changes.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_logged
	@echo "running $(notdir $(1:.log=)), log in $(1)"
	@$(2) > $(1) 2>&1 || { tail -25 $(1); echo "failed, see $(1)"; exit 1; }
endef

# synthesis
SYNTH_TILE := build/synth/dec_tile
synth-tile: $(SYNTH_TILE)/dec_tile.v

$(SYNTH_TILE)/inputs.sum: $(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(SLOW_LIBS) $(SYNTH))

$(SYNTH_TILE)/dec_tile.v: $(SYNTH_TILE)/inputs.sum
	$(call run_logged,$(@D)/synth.log,env SYNTH_TOP=dec_tile SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) \
	    SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_SOURCES="$(TILE_RTL)" SYNTH_SDC=$(TILE_SDC) $(SYNTH))
	@grep -h "cells\|area\|slack" $(@D)/results.txt | head -8

# tile layout
TILE := build/tile
TILE_ENV = env THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) TILE_LEFS="$(LEFS)" TILE_LIBS="$(SLOW_LIBS)" \
    TILE_FAST_LIBS="$(FAST_LIBS)" \
    TILE_SDC=$(TILE_FLOW_SDC)
TILE_LOAD := flow/tile/load.tcl $(TILE_FLOW_SDC) $(TILE_SDC)

floorplan-tile: $(TILE)/1_floorplan.odb
gpl-tile: $(TILE)/2_gpl.odb
place-tile: $(TILE)/3_place.odb

$(TILE)/1_floorplan.sum: $(SYNTH_TILE)/dec_tile.v $(TILE_LOAD) flow/tile/floorplan.tcl flow/tile/scan_swap.tcl FORCE
	$(call stamp,$(PNR_STRICT))

$(TILE)/1_floorplan.odb: $(TILE)/1_floorplan.sum
	$(call run_logged,$(TILE)/1_floorplan.log,$(TILE_ENV) TILE_NETLIST=$(SYNTH_TILE)/dec_tile.v \
	    TILE_OUT=$(TILE)/1_floorplan $(PNR_STRICT) flow/tile/floorplan.tcl)

$(TILE)/2_gpl.sum: $(TILE)/1_floorplan.odb $(TILE_LOAD) flow/tile/global_place.tcl flow/tile/scan_stitch.tcl FORCE
	$(call stamp,$(PNR_STRICT))

$(TILE)/2_gpl.odb: $(TILE)/2_gpl.sum
	$(call run_logged,$(TILE)/2_gpl.log,$(TILE_ENV) TILE_DB=$(TILE)/1_floorplan.odb \
	    TILE_OUT=$(TILE)/2_gpl $(PNR_STRICT) flow/tile/global_place.tcl)

# a layout that is a new base names the script that places its spare groups
# with the design, ahead of repair; the released base adds them once routed
TILE_SPARES_EARLY ?=

$(TILE)/3_place.sum: $(TILE)/2_gpl.odb $(TILE_LOAD) flow/tile/place.tcl $(TILE_SPARES_EARLY) \
    $(if $(TILE_SPARES_EARLY),flow/spares.tcl) FORCE
	$(call stamp,$(PNR))

$(TILE)/3_place.odb: $(TILE)/3_place.sum
	$(call run_logged,$(TILE)/3_place.log,$(TILE_ENV) TILE_DB=$(TILE)/2_gpl.odb \
	    $(if $(TILE_SPARES_EARLY),TILE_SPARES_EARLY=$(TILE_SPARES_EARLY)) TILE_OUT=$(TILE)/3_place $(PNR) flow/tile/place.tcl)
	@cat $(TILE)/3_place.wns.rpt

cts-tile: $(TILE)/4_cts.odb

$(TILE)/4_cts.sum: $(TILE)/3_place.odb $(TILE_LOAD) flow/tile/cts.tcl FORCE
	$(call stamp,$(PNR))

$(TILE)/4_cts.odb: $(TILE)/4_cts.sum
	$(call run_logged,$(TILE)/4_cts.log,$(TILE_ENV) TILE_DB=$(TILE)/3_place.odb \
	    TILE_OUT=$(TILE)/4_cts $(PNR) flow/tile/cts.tcl)
	@cat $(TILE)/4_cts.wns.rpt

route-tile: $(TILE)/5_route.odb

$(TILE)/5_route.sum: $(TILE)/4_cts.odb $(TILE_LOAD) flow/tile/route.tcl FORCE
	$(call stamp,$(PNR))

$(TILE)/5_route.odb: $(TILE)/5_route.sum
	$(call run_logged,$(TILE)/5_route.log,$(TILE_ENV) TILE_DB=$(TILE)/4_cts.odb \
	    TILE_OUT=$(TILE)/5_route $(PNR) flow/tile/route.tcl)
	@cat $(TILE)/5_route.wns.rpt

# spare groups on the routed tile, moving no cell
spares-tile: $(TILE)/6_spares.odb

$(TILE)/6_spares.sum: $(TILE)/5_route.odb $(TILE_LOAD) flow/tile/spares.tcl flow/spares.tcl flow/hold_route.tcl FORCE
	$(call stamp,$(PNR))

$(TILE)/6_spares.odb: $(TILE)/6_spares.sum
	$(call run_logged,$(TILE)/6_spares.log,$(TILE_ENV) TILE_DB=$(TILE)/5_route.odb \
	    TILE_OUT=$(TILE)/6_spares $(PNR) flow/tile/spares.tcl)
	@head -1 $(TILE)/6_spares.spares.rpt

# final database, netlist, abstract and parasitics
# a tile whose spares were placed with the design takes a later stage of its own
final-tile: $(TILE)/final.odb
TILE_FINAL_INPUT ?= 6_spares

$(TILE)/6_final.sum: $(TILE)/$(TILE_FINAL_INPUT).odb $(TILE_LOAD) flow/tile/final.tcl FORCE
	$(call stamp,$(PNR))

$(TILE)/final.odb: $(TILE)/6_final.sum
	$(call run_logged,$(TILE)/6_final.log,$(TILE_ENV) TILE_DB=$(TILE)/$(TILE_FINAL_INPUT).odb TILE_DIR=$(TILE) \
	    $(PNR) flow/tile/final.tcl)
	@cat $(TILE)/final.wns.rpt

# the routed tile before its spares, whose abstract and timing views the top's
# layout reads, so that the spares move nothing at the top either
TILE_BASE := $(TILE)/base

$(TILE_BASE)/final.sum: $(TILE)/5_route.odb $(TILE_LOAD) flow/tile/final.tcl FORCE
	$(call stamp,$(PNR))

$(TILE_BASE)/final.odb: $(TILE_BASE)/final.sum
	$(call run_logged,$(TILE_BASE)/final.log,$(TILE_ENV) TILE_DB=$(TILE)/5_route.odb TILE_DIR=$(TILE_BASE) \
	    $(PNR) flow/tile/final.tcl)

# layout stream: the routed DEF with the library cells' own layout
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
gds-tile: $(TILE)/final.gds

$(TILE)/final.gds: $(TILE)/final.odb flow/tile/gds.py
	$(call run_logged,$(TILE)/gds.log,env GDS_TOP=dec_tile GDS_DEF=$(TILE)/final.def GDS_OUT=$@ \
	    GDS_LEFS="$(LEFS)" GDS_CELLS="$(CELL_GDS)" GDS_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(LAYOUT_PYTHON) flow/tile/gds.py)
	@tail -1 $(TILE)/gds.log

# timing views for the top, one corner a session, from the flow's constraints
# without the outside driver
VIEW_LIBS_SS := $(SLOW_LIBS)
VIEW_LIBS_TT := $(subst _SS_,_TT_,$(SLOW_LIBS))
VIEW_LIBS_FF := $(FAST_LIBS)
VIEW_SDC := $(TILE)/views/dec_tile.flow.sdc
# the timer setup that makes the router's timer agree with sign-off's (tools/README.rst)
VIEW_SETUP := tools/view_setup.tcl
views-tile: $(foreach corner,SS TT FF,$(TILE)/dec_tile_$(corner).lib)

$(VIEW_SDC): $(TILE_FLOW_SDC) $(TILE_SDC)
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $(TILE_SDC) > $(@D)/$(notdir $(TILE_SDC))
	cp $(TILE_FLOW_SDC) $@

$(TILE)/dec_tile_%.lib: $(TILE)/final.odb $(VIEW_SDC) flow/tile/views.tcl $(VIEW_SETUP)
	$(call run_logged,$(TILE)/views_$*.log,$(TILE_ENV) TILE_DIR=$(TILE) VIEW_CORNER=$* \
	    VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_SDC=$(VIEW_SDC) VIEW_SETUP=$(VIEW_SETUP) $(PNR) flow/tile/views.tcl)
	@ls -l $@

$(TILE_BASE)/dec_tile_%.lib: $(TILE_BASE)/final.odb $(VIEW_SDC) flow/tile/views.tcl $(VIEW_SETUP)
	$(call run_logged,$(TILE_BASE)/views_$*.log,$(TILE_ENV) TILE_DIR=$(TILE_BASE) VIEW_CORNER=$* \
	    VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_SDC=$(VIEW_SDC) VIEW_SETUP=$(VIEW_SETUP) $(PNR) flow/tile/views.tcl)

# the tile to layout stream and views, and the views of the routed tile before
# its spares, which the top's synthesis and layout read
tile: gds-tile views-tile $(foreach corner,SS FF,$(TILE_BASE)/dec_tile_$(corner).lib)

# checks of the placed tile: constraints and supplies
check-tile: $(TILE)/2_gpl.checked

$(TILE)/2_gpl.checked: $(TILE)/2_gpl.odb flow/tile/check.tcl
	$(call run_logged,$(TILE)/2_gpl.check.log,$(TILE_ENV) TILE_DB=$(TILE)/2_gpl.odb \
	    TILE_OUT=$(TILE)/2_gpl $(PNR) flow/tile/check.tcl)
	@tail -1 $(TILE)/2_gpl.check.log
	@touch $@

# equivalence of the stitched netlist with the RTL, scan_en held low
equiv-tile: $(TILE)/equiv.passed

$(TILE)/equiv.passed: $(TILE)/2_gpl.odb $(TILE_RTL) tools/equiv.sh
	$(call run_logged,$(TILE)/equiv.log,env EQUIV_LIBS="$(SLOW_LIBS)" EQUIV_THREADS=$(THREADS) \
	    $(EQUIV) $(TILE)/equiv dec_tile $(TILE)/2_gpl.v $(SYNTH_TILE)/stages $(TILE_RTL))
	@tail -3 $(TILE)/equiv.log
	@touch $@

# the flow that CI runs on every landing
ci-flow: synth-tile check-tile equiv-tile

# sign-off's early checks on the placed tile
early-tile: $(TILE)/3_place.odb
	signoff run signoff/dec_tile.toml --early $(TILE)/3_place.def

# picture of the placed tile
picture-tile: runs/dec_tile_placed.png

runs/dec_tile_placed.png: $(TILE)/3_place.odb flow/tile/picture.tcl
	@mkdir -p runs
	env QT_QPA_PLATFORM=offscreen TILE_LEFS="$(LEFS)" TILE_DEF=$(TILE)/3_place.def TILE_IMAGE=$@ \
	    openroad -exit -no_init flow/tile/picture.tcl > $(TILE)/picture.log 2>&1

# picture of the routed tile
picture-routed-tile: runs/dec_tile_routed.png

runs/dec_tile_routed.png: $(TILE)/final.odb flow/tile/picture.tcl
	@mkdir -p runs
	env QT_QPA_PLATFORM=offscreen TILE_LEFS="$(LEFS)" TILE_DEF=$(TILE)/final.def \
	    TILE_IMAGE=$(TILE)/routed_full.png openroad -exit -no_init flow/tile/picture.tcl > $(TILE)/picture_routed.log 2>&1
	convert $(TILE)/routed_full.png -colors 64 $@

FORCE:

# the project's own checks
-include tests/checks.mk
-include tests/power.mk
-include flow/eco.mk
-include flow/handoff.mk
-include flow/grade.mk
-include flow/top_eco.mk
-include flow/rules.mk

# the landing check that CI runs
.PHONY: ci
ci:
	tests/ci.sh

.PHONY: signoff signoff-base signoff-1.3 signoff-1.4
# make signoff signs off what the release ships, a failure of any step
# stopping it: the base built from its sources, the LOCK change's copy of the
# sources, release 1.4's layouts (the grade's top is the base of its top
# change), then for each product the decode rules' copy, the new tile and its
# sign-off, and the top change on the product's top with that tile, signed off
# with every own script
signoff: tile top
	$(MAKE) eco-copy ECO=$(RELEASE_ECO)
	$(MAKE) grade-tile grade-top
	$(MAKE) rules-900mhz-product RULES=$(RELEASE_RULES)
	$(MAKE) rules-1ghz-product RULES=$(RELEASE_RULES)

# release 1.3 (the base and the tile change, with every own script) and
# release 1.4 (the 1 GHz grade) as they were released
signoff-1.3: tile top
	$(MAKE) eco ECO=$(RELEASE_ECO)

signoff-1.4:
	$(MAKE) grade

# release 1.2's own sign-off, on the base layouts, with its hand-off set in
# build/handoff-base, checked against release 1.2's own sources (rtl/), not
# against the LOCK change's copy that make signoff writes
BASE_HANDOFF := build/handoff-base
BASE_CHECK_VARIABLES = HANDOFF=$(BASE_HANDOFF) HANDOFF_TILE=$(TILE) HANDOFF_TOP=$(TOP) HANDOFF_RTL=rtl \
    CHECK_HANDOFF=$(BASE_HANDOFF) \
    CHECK_TILE_DEF=build/tile/final.def CHECK_TOP_DEF=build/top/final.def CHECK_SPARES=yes \
    SCAN_TILE_STAGE=final SCAN_TOP=build/top/final \
    XPROP_TILE_NETLIST=build/tile/final.v XPROP_TOP_NETLIST=build/top/final.v POWER_REPORT=$(BASE_HANDOFF)/power \
    POWER_RECORD=$(BASE_HANDOFF)/runs

signoff-base: tile top
	$(MAKE) handoff-set $(BASE_CHECK_VARIABLES)
	signoff run signoff/dec_tile.toml -j $(THREADS)
	signoff run signoff/dec_top.toml -j $(THREADS)
	$(MAKE) checks spare-compare power slvt-share flat-timing tile-budgets handoff-check-set $(BASE_CHECK_VARIABLES)
	$(MAKE) power-report $(BASE_CHECK_VARIABLES)

# the README's picture, a reduced copy of the routed top
runs/dec_top_routed_small.png: runs/dec_top_routed.png
	convert $< -resize 640x -colors 64 $@
