.PHONY: handoff views-top handoff-check

HANDOFF := build/handoff
HANDOFF_THREADS ?= 4
TOP_VIEWS := $(TOP)/views
HANDOFF_CORNERS := SS TT FF

# the top's views: abstract and parasitics in one session, then each corner's
# timing model in a session of its own
TOP_VIEW_SDC := $(TOP_VIEWS)/$(notdir $(TOP_SDC))
TOP_VIEW_ENV = env VIEW_THREADS=$(HANDOFF_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) TOP_LEFS="$(LEFS)" \
    TILE_LEF=$(TOP_TILE_LEF) TOP_BUILD=$(TOP) VIEW_DIR=$(TOP_VIEWS)
views-top: $(TOP_VIEWS)/dec_top.lef $(TOP_VIEWS)/dec_top.spef \
    $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/dec_top_$(corner).lib)

$(TOP_VIEW_SDC): $(TOP_SDC)
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(TOP_VIEWS)/layout.sum: $(TOP)/final.odb $(TOP_TILE_LEF) flow/top/views.tcl FORCE
	$(call stamp,$(PNR) $(LEFS))

$(TOP_VIEWS)/dec_top.lef $(TOP_VIEWS)/dec_top.spef &: $(TOP_VIEWS)/layout.sum
	$(call run_logged,$(TOP_VIEWS)/layout.log,$(TOP_VIEW_ENV) VIEW_CORNER=layout $(PNR) flow/top/views.tcl)
	@ls -l $(TOP_VIEWS)/dec_top.lef $(TOP_VIEWS)/dec_top.spef

$(TOP_VIEWS)/dec_top_%.sum: $(TOP)/final.odb $(TOP_VIEWS)/dec_top.spef $(TOP_VIEW_SDC) $(TOP_TILE_LEF) \
    $(TILE)/dec_tile_%.lib flow/top/views.tcl FORCE
	$(call stamp,$(PNR) $(LEFS) $(VIEW_LIBS_$*))

# the stamps are kept, or make would take them for intermediate files
.PRECIOUS: $(TOP_VIEWS)/dec_top_%.sum
$(TOP_VIEWS)/dec_top_%.lib: $(TOP_VIEWS)/dec_top_%.sum
	$(call run_logged,$(TOP_VIEWS)/views_$*.log,$(TOP_VIEW_ENV) VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" \
	    VIEW_TILE_LIB=$(TILE)/dec_tile_$*.lib VIEW_SDC=$(TOP_VIEW_SDC) $(PNR) flow/top/views.tcl)
	@ls -l $@

# hand-off netlist: the routed netlist with the layout's supply pins as ports of the top
$(TOP_VIEWS)/dec_top.v: $(TOP)/final.odb flow/top/supply_ports.py
	@mkdir -p $(@D)
	python3 flow/top/supply_ports.py $(TOP)/final.v $(TOP)/final.def $@ dec_top

# hand-off set under the names of the integration notes
# each entry is name:source, or name:source:database for a file that is written beside a database and has
# no rule of its own, so that a parallel make waits for that database
HANDOFF_SOURCES := \
    dec_top.gds:$(TOP)/final.gds \
    dec_top.lef:$(TOP_VIEWS)/dec_top.lef \
    $(foreach corner,$(HANDOFF_CORNERS),dec_top_$(corner).lib:$(TOP_VIEWS)/dec_top_$(corner).lib) \
    dec_top.v:$(TOP_VIEWS)/dec_top.v \
    dec_top.spef:$(TOP_VIEWS)/dec_top.spef \
    dec_top.func.sdc:constraints/dec_top.func.sdc \
    dec_top.shift.sdc:constraints/dec_top.shift.sdc \
    dec_tile.gds:$(TILE)/final.gds \
    dec_tile.lef:$(TILE)/dec_tile.lef:$(TILE)/final.odb \
    $(foreach corner,$(HANDOFF_CORNERS),dec_tile_$(corner).lib:$(TILE)/dec_tile_$(corner).lib) \
    dec_tile.v:$(TILE)/final.v:$(TILE)/final.odb \
    dec_tile.spef:$(TILE)/dec_tile.spef:$(TILE)/final.odb \
    dec_tile.func.sdc:constraints/dec_tile.func.sdc \
    dec_tile.shift.sdc:constraints/dec_tile.shift.sdc
HANDOFF_FILES := $(foreach entry,$(HANDOFF_SOURCES),$(HANDOFF)/$(word 1,$(subst :, ,$(entry))))

define handoff_copy
$(HANDOFF)/$(word 1,$(1)): $(wordlist 2,3,$(1))
	@mkdir -p $$(@D)
	cp $(word 2,$(1)) $$@
endef
$(foreach entry,$(HANDOFF_SOURCES),$(eval $(call handoff_copy,$(subst :, ,$(entry)))))

handoff: tile top views-tile views-top $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES)

# the hand-off set as it stands: files, cells and pins against the LEF and the RTL, and clock-to-output
# by corner
HANDOFF_CHECK_TIMEOUT ?= 900
handoff-check:
	@mkdir -p $(TOP_VIEWS)
	@status=0; timeout $(HANDOFF_CHECK_TIMEOUT) python3 tests/handoff_check.py $(HANDOFF) --rtl rtl \
	    > $(TOP_VIEWS)/handoff_check.log 2>&1 || status=$$?; cat $(TOP_VIEWS)/handoff_check.log; \
	if [ $$status -ne 0 ]; then echo "failed with exit code $$status, log in $(TOP_VIEWS)/handoff_check.log"; exit 1; fi
