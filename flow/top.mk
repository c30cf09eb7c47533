.PHONY: top synth-top floorplan-top place-top cts-top route-top spares-top final-top gds-top early-top picture-top \
    pictures-top

TOP_THREADS ?= 6
TOP := build/top

# tile abstract, timing views and layout from the tile flow; the layout reads
# the views of the routed tile before its spares, which the spares leave as
# they were, and the stream takes the final tile
TOP_TILE_LEF ?= build/tile/dec_tile.lef
TOP_TILE_LIB ?= build/tile/base/dec_tile_SS.lib
TOP_TILE_FAST_LIB ?= build/tile/base/dec_tile_FF.lib
TOP_TILE_GDS ?= build/tile/final.gds
TOP_TILE_VIEWS := $(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB)

TOP_RTL := rtl/dec_pkg.sv rtl/dec_clock_gate.sv rtl/dec_pipe_ctrl.sv rtl/dec_window_in.sv \
    rtl/dec_slot_assign.sv rtl/dec_broadcast.sv rtl/dec_out_stage.sv rtl/dec_top.sv
TOP_SDC := $(CONSTRAINTS)/dec_top.func.sdc
TOP_FLOW_SDC := $(CONSTRAINTS)/dec_top.flow.sdc
TOP_SOURCES := signoff/dec_top_sources.toml

# the layout reads the tile's slow view with the tile's port budgets added as
# arcs of their own, so that it holds every tile pin to its budget
TOP_TILE_DIR ?= $(patsubst %/,%,$(dir $(TOP_TILE_LIB)))
TOP_TILE_SDC := $(CONSTRAINTS)/dec_tile.func.sdc
TOP_BUDGET_LIB := $(TOP)/budget/dec_tile_SS.lib

TOP_ENV = env TOP_THREADS=$(TOP_THREADS) TOP_BUILD=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) \
    TOP_LEFS="$(LEFS)" TOP_LIBS="$(SLOW_LIBS)" TOP_FAST_LIBS="$(FAST_LIBS)" \
    TILE_LEF=$(TOP_TILE_LEF) TILE_LIB_SLOW=$(TOP_BUDGET_LIB) TILE_LIB_FAST=$(TOP_TILE_FAST_LIB) \
    TOP_SDC=$(TOP_FLOW_SDC) TOP_NETLIST=$(TOP)/synth/dec_top.v TOP_SOURCES=$(TOP_SOURCES) \
    TOP_REPAIR_SETUP="$(PNR_REPAIR_SETUP)" TOP_REPAIR_PLACE="$(TOP_REPAIR_PLACE)"
# make builds the tile's views and stream for the top through the tile's rules; TOP_TILE_DEPS= takes them as
# they stand, and their content is in every stamp either way
TOP_TILE_DEPS ?= $(TOP_TILE_VIEWS) $(TOP_TILE_GDS)
TOP_TILE_HASH = $(shell cat $(TOP_TILE_VIEWS) 2> /dev/null | sha256sum)
TOP_LOAD := flow/top/libs.tcl $(TOP_FLOW_SDC) $(TOP_SDC) $(filter-out %.gds,$(TOP_TILE_DEPS)) $(TOP_BUDGET_LIB)

top: $(TOP)/final.gds

# synthesis
# the tile is a black box: synthesis reads its slow view where the tile flow has
# written one, else a view with its RTL ports alone, as in CI
synth-top: $(TOP)/synth/dec_top.v

$(TOP)/synth/dec_tile.lib: flow/top/tile_ports_lib.py rtl/dec_pkg.sv rtl/dec_tile.sv FORCE
	@mkdir -p $(@D)
	@if [ -f $(TOP_TILE_LIB) ]; then cp $(TOP_TILE_LIB) $@.new; \
	else python3 flow/top/tile_ports_lib.py rtl/dec_pkg.sv rtl/dec_tile.sv > $@.new; fi
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP)/synth/inputs.sum: $(TOP_RTL) $(TOP_SDC) $(TOP)/synth/dec_tile.lib tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(SLOW_LIBS) $(SYNTH))

$(TOP)/synth/dec_top.v: $(TOP)/synth/inputs.sum
	$(call run_logged,$(@D)/synth.log,env SYNTH_TOP=dec_top SYNTH_OUT=$(@D) SYNTH_THREADS=$(TOP_THREADS) \
	    SYNTH_LIBS="$(SLOW_LIBS) $(TOP)/synth/dec_tile.lib" SYNTH_SOURCES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) $(SYNTH))
	@grep -h "cells\|area\|slack" $(@D)/results.txt | head -8

# the tile's budget view
$(TOP_BUDGET_LIB): $(TOP_TILE_LIB) $(TOP_TILE_SDC) flow/top/budget_view.tcl flow/top/budgets.tcl
	@mkdir -p $(@D)
	$(call run_logged,$(@D)/budget_view.log,$(TOP_ENV) TILE_DIR=$(TOP_TILE_DIR) TILE_SDC=$(TOP_TILE_SDC) \
	    VIEW_IN=$(TOP_TILE_LIB) VIEW_OUT=$@ $(PNR) flow/top/budget_view.tcl)
	@tail -1 $(@D)/budget_view.log

# floorplan, power grid and pins
# the layout needs the tile's own views, never the port-only one
floorplan-top: $(TOP)/pins.odb

$(TOP)/floorplan.sum: $(TOP)/synth/dec_top.v $(TOP_LOAD) flow/top/floorplan.tcl FORCE
	@cmp -s $(TOP_TILE_LIB) $(TOP)/synth/dec_tile.lib || { echo "synthesis did not read $(TOP_TILE_LIB)"; exit 1; }
	$(call stamp,$(PNR) $(TOP_TILE_HASH))

$(TOP)/floorplan.odb: $(TOP)/floorplan.sum
	$(call run_logged,$(TOP)/floorplan.log,$(TOP_ENV) $(PNR) flow/top/floorplan.tcl)
	@grep "^floorplan:" $(TOP)/floorplan.log

$(TOP)/pdn.sum: $(TOP)/floorplan.odb $(TOP_LOAD) flow/top/pdn.tcl FORCE
	$(call stamp,$(PNR) $(TOP_TILE_HASH))

$(TOP)/pdn.odb: $(TOP)/pdn.sum
	$(call run_logged,$(TOP)/pdn.log,$(TOP_ENV) $(PNR) flow/top/pdn.tcl)
	@grep "^grid:" $(TOP)/pdn.log

$(TOP)/pins.sum: $(TOP)/pdn.odb $(TOP_LOAD) flow/top/pins.tcl FORCE
	$(call stamp,$(PNR) $(TOP_TILE_HASH))

$(TOP)/pins.odb: $(TOP)/pins.sum
	$(call run_logged,$(TOP)/pins.log,$(TOP_ENV) $(PNR) flow/top/pins.tcl)
	@grep "^pins:" $(TOP)/pins.log

# placement of the top's own cells, scan and placed timing at SS
place-top: $(TOP)/placed.odb

# a layout that is a new base names the script that places its spare groups
# with the design, ahead of repair; the released base adds them once routed
TOP_SPARES_EARLY ?=
# options of the setup repair after placement, which the released base leaves
# at the repair's own
TOP_REPAIR_PLACE ?=

$(TOP)/placed.sum: $(TOP)/pins.odb $(TOP_LOAD) flow/top/place.tcl flow/top/isolation.tcl flow/tile/scan_swap.tcl \
    flow/tile/scan_stitch.tcl $(TOP_SPARES_EARLY) $(if $(TOP_SPARES_EARLY),flow/spares.tcl) FORCE
	$(call stamp,$(PNR) $(TOP_TILE_HASH)$(if $(TOP_REPAIR_PLACE), $(TOP_REPAIR_PLACE)))

$(TOP)/placed.odb: $(TOP)/placed.sum
	$(call run_logged,$(TOP)/place.log,$(TOP_ENV) $(if $(TOP_SPARES_EARLY),TOP_SPARES_EARLY=$(TOP_SPARES_EARLY)) \
	    $(PNR) flow/top/place.tcl)
	@cat $(TOP)/placed.summary.rpt

# clock tree, balanced against the tiles' insertion delay
cts-top: $(TOP)/cts.odb

$(TOP)/cts.sum: $(TOP)/placed.odb $(TOP_LOAD) flow/top/cts.tcl FORCE
	$(call stamp,$(PNR) $(PNR_REPAIR_SETUP) $(TOP_TILE_HASH))

$(TOP)/cts.odb: $(TOP)/cts.sum
	$(call run_logged,$(TOP)/cts.log,$(TOP_ENV) $(PNR) flow/top/cts.tcl)
	@cat $(TOP)/cts.summary.rpt

# global route with its congestion map, fill and detailed route
route-top: $(TOP)/routed.odb

$(TOP)/route.sum: $(TOP)/cts.odb $(TOP_LOAD) flow/top/route.tcl FORCE
	$(call stamp,$(PNR) $(PNR_REPAIR_SETUP) $(TOP_TILE_HASH))

$(TOP)/routed.odb: $(TOP)/route.sum
	$(call run_logged,$(TOP)/route.log,$(TOP_ENV) $(PNR) flow/top/route.tcl)
	@cat $(TOP)/route.summary.rpt

# spare groups on the routed top, moving no cell
spares-top: $(TOP)/final.odb

# a top whose spares were placed with the design only writes its final database here
TOP_FINAL_SCRIPT = $(if $(TOP_SPARES_EARLY),flow/top/final.tcl,flow/top/spares.tcl)
TOP_FINAL_ENV ?=

$(TOP)/spares.sum: $(TOP)/routed.odb $(TOP_LOAD) $(TOP_FINAL_SCRIPT) flow/spares.tcl flow/hold_route.tcl \
    $(if $(TOP_SPARES_EARLY),flow/vt_recover.tcl) FORCE
	$(call stamp,$(PNR) $(TOP_TILE_HASH)$(if $(TOP_FINAL_ENV), $(TOP_FINAL_ENV)))

$(TOP)/final.odb: $(TOP)/spares.sum
	$(call run_logged,$(TOP)/spares.log,$(TOP_ENV) $(TOP_FINAL_ENV) $(PNR) $(TOP_FINAL_SCRIPT))
	@head -1 $(TOP)/spares.rpt
	@cat $(TOP)/spares.summary.rpt

# GDS: the top's DEF streamed with the kit's cells and the tile's own layout
gds-top: $(TOP)/final.gds

$(TOP)/final.gds: $(TOP)/final.odb $(filter %.gds,$(TOP_TILE_DEPS)) flow/top/gds.py
	$(call run_logged,$(TOP)/gds.log,env GDS_DEF=$(TOP)/final.def GDS_OUT=$@ GDS_TILE=$(TOP_TILE_GDS) \
	    GDS_LEFS="$(LEFS) $(TOP_TILE_LEF)" GDS_CELLS="$(CELL_GDS)" GDS_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(LAYOUT_PYTHON) flow/top/gds.py)
	@tail -1 $(TOP)/gds.log

# sign-off's early checks on the placed top
early-top: $(TOP)/placed.odb
	signoff run signoff/dec_top.toml --early $(TOP)/placed.def

# pictures of the layout
# the viewer leaves out cells that are under a pixel, so each picture is drawn large and scaled down.
picture-top: runs/dec_top_placed.png
pictures-top: runs/dec_top_placed.png runs/dec_top_routed.png runs/dec_top_congestion.png

PICTURE_ENV = env QT_QPA_PLATFORM=offscreen TOP_LEFS="$(LEFS)" TILE_LEF=$(TOP_TILE_LEF)

runs/dec_top_placed.png: $(TOP)/placed.odb flow/top/image.tcl
	@mkdir -p runs
	$(PICTURE_ENV) IMAGE_DEF=$(TOP)/placed.def IMAGE_KIND=placed IMAGE_PNG=$(TOP)/placed_large.png \
	    openroad -exit -no_init flow/top/image.tcl > $(TOP)/picture.log 2>&1
	convert $(TOP)/placed_large.png -resize 1600x -colors 64 $@

runs/dec_top_routed.png: $(TOP)/final.odb flow/top/image.tcl
	@mkdir -p runs
	$(PICTURE_ENV) IMAGE_DEF=$(TOP)/final.def IMAGE_KIND=routed IMAGE_PNG=$(TOP)/routed_large.png \
	    openroad -exit -no_init flow/top/image.tcl > $(TOP)/picture_routed.log 2>&1
	convert $(TOP)/routed_large.png -resize 1600x -colors 64 $@

runs/dec_top_congestion.png: $(TOP)/final.odb flow/top/congestion.py
	@mkdir -p runs
	python3 flow/top/congestion.py $(TOP)/route.congestion.tsv $(TOP)/floorplan.log $@
