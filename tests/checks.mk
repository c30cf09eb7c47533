.PHONY: checks checks-tile checks-top floorplan-check-tile floorplan-check-top scan-shift-tile scan-shift-top \
    xprop xprop-rtl xprop-tile xprop-top iso-check

CHECKS := build/checks
CHECKS_PYTHON ?= python3
CHECKS_TIMEOUT ?= 600
CHECKS_FLOW_HOME ?= /opt/orfs/flow
CHECKS_PLATFORM := $(CHECKS_FLOW_HOME)/platforms/asap7
CHECKS_LEFS := $(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# runs a check with its log in build/checks, failing on a non-zero exit or a missing pass line
define check_logged
	@mkdir -p $(CHECKS)
	@echo '$(2)' > $(1); status=0; timeout $(CHECKS_TIMEOUT) $(2) >> $(1) 2>&1 || status=$$?; cat $(1); \
	if [ $$status -ne 0 ]; then echo "failed with exit code $$status, log in $(1)"; exit 1; fi; \
	if [ -n "$(3)" ] && ! grep -q "$(3)" $(1); then echo "no '$(3)' in $(1)"; exit 1; fi
endef

# placed designs
CHECK_TILE_DEF ?= build/tile/3_place.def
CHECK_TOP_DEF ?= build/top/placed.def
CHECK_TOP_TILE_LEF ?= build/tile/dec_tile.lef

# Spare groups of the routed levels, held when CHECK_SPARES is yes against the
# hand-off set's abstract, GDS and netlist. The placed designs that CI checks
# have none, so it is off by default. CHECK_TILE_SPARES_USED and
# CHECK_TOP_SPARES_USED name a change file whose use lines name the spares
# that a change takes.
CHECK_SPARES ?= no
CHECK_TILE_SPARES_USED ?=
CHECK_TOP_SPARES_USED ?=
CHECK_HANDOFF ?= build/handoff/900mhz
CHECK_TILE_ABSTRACT ?= $(CHECK_HANDOFF)/dec_tile.lef
CHECK_TILE_GDS ?= $(CHECK_HANDOFF)/dec_tile.gds
CHECK_TILE_NETLIST ?= $(CHECK_HANDOFF)/dec_tile.v
CHECK_TOP_ABSTRACT ?= $(CHECK_HANDOFF)/dec_top.lef
CHECK_TOP_GDS ?= $(CHECK_HANDOFF)/dec_top.gds
CHECK_TOP_NETLIST ?= $(CHECK_HANDOFF)/dec_top.v
# the GDS is read through klayout.db, which the layout Python holds
CHECK_SPARES_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_FLOORPLAN_PYTHON = $(if $(filter yes,$(CHECK_SPARES)),$(CHECK_SPARES_PYTHON),$(CHECKS_PYTHON))
check_spares = $(if $(filter yes,$(CHECK_SPARES)),--spares --abstract $(1) --gds $(2) --netlist $(3) \
    $(if $(4),--spares-used $(4)))

floorplan-check-tile:
	$(call check_logged,$(CHECKS)/floorplan_tile.log,$(CHECK_FLOORPLAN_PYTHON) tests/floorplan_check.py tile \
	    $(CHECK_TILE_DEF) --lef $(CHECKS_LEFS) --flow $(wildcard flow/tile/*.tcl) \
	    $(call check_spares,$(CHECK_TILE_ABSTRACT),$(CHECK_TILE_GDS),$(CHECK_TILE_NETLIST),$(CHECK_TILE_SPARES_USED)))

floorplan-check-top:
	$(call check_logged,$(CHECKS)/floorplan_top.log,$(CHECK_FLOORPLAN_PYTHON) tests/floorplan_check.py top \
	    $(CHECK_TOP_DEF) --lef $(CHECKS_LEFS) $(CHECK_TOP_TILE_LEF) --flow $(wildcard flow/top/*.tcl) \
	    $(call check_spares,$(CHECK_TOP_ABSTRACT),$(CHECK_TOP_GDS),$(CHECK_TOP_NETLIST),$(CHECK_TOP_SPARES_USED)))

# the kit's cell models for every threshold voltage, made from its RVT models at run time
CELL_MODEL_FILES := $(addprefix $(CHECKS_PLATFORM)/verilog/stdcell/, asap7sc7p5t_AO_RVT_TT_201020.v \
    asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
    asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v

$(CELL_MODELS): $(CELL_MODEL_FILES)
	@mkdir -p $(@D)
	for vt in L R SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $^; done > $@.new
	mv $@.new $@

# scan shift through the stitched netlists, from the stage that stitches the chains on
SCAN_TILE_STAGE ?= 2_gpl
SCAN_TILE := build/tile/$(SCAN_TILE_STAGE)
SCAN_TOP ?= build/top/placed

scan-shift-tile: $(CELL_MODELS)
	$(call check_logged,$(CHECKS)/scan_shift_tile.log,$(CHECKS_PYTHON) tests/scan_shift/scan_shift.py tile \
	    --def $(SCAN_TILE).def --lef $(CHECKS_LEFS) --netlist $(SCAN_TILE).v --cells $(CELL_MODELS) \
	    --sim "$(SIM)" --out $(CHECKS)/scan_shift_tile)

scan-shift-top: $(CELL_MODELS)
	$(call check_logged,$(CHECKS)/scan_shift_top.log,$(CHECKS_PYTHON) tests/scan_shift/scan_shift.py top \
	    --def $(SCAN_TOP).def --tile-def $(SCAN_TILE).def --lef $(CHECKS_LEFS) $(CHECK_TOP_TILE_LEF) \
	    --netlist $(SCAN_TOP).v $(SCAN_TILE).v --cells $(CELL_MODELS) --sim "$(SIM)" --out $(CHECKS)/scan_shift_top)

# four-state runs: the RTL, the synthesized tile under the top's RTL, and both synthesized netlists, each for
# every case of XPROP_CASES
XPROP_CASES ?= random reset
XPROP_CYCLES ?= 400
XPROP_TILE_NETLIST ?= build/synth/dec_tile/dec_tile.v
XPROP_TOP_NETLIST ?= build/top/synth/dec_top.v
# XPROP_SOURCES names the folder of a patched copy of the sources
XPROP_SOURCES ?=
XPROP_TOP_RTL = $(addprefix $(XPROP_SOURCES),$(TOP_RTL))
XPROP_TILE_RTL = $(addprefix $(XPROP_SOURCES),$(filter-out $(TOP_RTL),$(TILE_RTL)))
XPROP_RUN = $(SIM) tests/xprop/xprop_tb.sv $(1) $(CELL_MODELS) +case=$(2) +cycles=$(XPROP_CYCLES)

xprop-rtl: $(addprefix xprop-rtl-,$(XPROP_CASES))
xprop-tile: $(addprefix xprop-tile-,$(XPROP_CASES))
xprop-top: $(addprefix xprop-top-,$(XPROP_CASES))

xprop-rtl-%: $(CELL_MODELS)
	$(call check_logged,$(CHECKS)/xprop_rtl_$*.log,$(call XPROP_RUN,$(XPROP_TOP_RTL) $(XPROP_TILE_RTL),$*),XPROP PASS)

xprop-tile-%: $(CELL_MODELS)
	$(call check_logged,$(CHECKS)/xprop_tile_$*.log,$(call XPROP_RUN,$(XPROP_TOP_RTL) $(XPROP_TILE_NETLIST),$*),XPROP PASS)

xprop-top-%: $(CELL_MODELS)
	$(call check_logged,$(CHECKS)/xprop_top_$*.log,$(call XPROP_RUN,$(XPROP_TOP_NETLIST) $(XPROP_TILE_NETLIST),$*),XPROP PASS)

xprop: xprop-rtl xprop-tile xprop-top

# every run of the testbench again, with the checker of view isolation and slot fields bound into the top; the
# sign-off's bench may not reach inside the design, so the checker runs here, on the RTL alone
ISO_CHECK := $(CHECKS)/iso_check
ISO_DESIGN ?= design.json
ISO_CHECKER ?= tb/dec_iso_check.sv
ISO_CHECK_SOURCES = $(shell $(CHECKS_PYTHON) -c 'import json; d = json.load(open("$(ISO_DESIGN)")); \
    print(" ".join(d["files"] + d["bench"]["files"]))') $(ISO_CHECKER)

iso-check: $(CELL_MODELS)
	@rm -rf $(ISO_CHECK)
	@mkdir -p $(ISO_CHECK)
	@$(CHECKS_PYTHON) -c 'import json; d = json.load(open("$(ISO_DESIGN)")); \
	    [print(run, "+period_ns=%g" % d["clocks"][0]["period_ns"]) for run in d["bench"]["plusargs"]]' > $(ISO_CHECK)/runs.txt
	@[ -s $(ISO_CHECK)/runs.txt ] || { echo "no bench runs in $(ISO_DESIGN)"; exit 1; }
	@failed=0; \
	while read -r arguments; do \
	    log=$(ISO_CHECK)/$$(echo "$${arguments% +period_ns=*}" | sed 's/^+//; s/ +/,/g').log; \
	    status=0; timeout $(CHECKS_TIMEOUT) $(SIM) $(ISO_CHECK_SOURCES) $(CELL_MODELS) $$arguments > $$log 2>&1 || status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	        echo "pass  $$arguments"; \
	    else \
	        echo "FAIL  $$arguments (exit code $$status, log in $$log)"; grep -m 5 'isolation check' $$log; failed=1; \
	    fi; \
	done < $(ISO_CHECK)/runs.txt; \
	[ $$failed -eq 0 ] && echo "ISO CHECK PASS"

checks-tile: floorplan-check-tile scan-shift-tile xprop-tile
checks-top: floorplan-check-top scan-shift-top xprop-top
checks: xprop-rtl iso-check checks-tile checks-top

# each level's final placement against the same level routed before its spares
.PHONY: spare-compare
spare-compare:
	$(call check_logged,$(CHECKS)/spare_compare_tile.log,$(CHECKS_PYTHON) tests/spare_compare.py \
	    build/tile/5_route.def build/tile/final.def)
	$(call check_logged,$(CHECKS)/spare_compare_top.log,$(CHECKS_PYTHON) tests/spare_compare.py \
	    build/top/routed.def build/top/final.def)
