.PHONY: handoff handoff-set views-top models-tile plain-sdc handoff-check handoff-check-set handoff-timing-check

# the shipped products' sets are in build/handoff/900mhz and build/handoff/1ghz
# (top-eco-handoff); this default is release 1.3's
HANDOFF := build/eco/$(RELEASE_ECO)/handoff
HANDOFF_THREADS ?= 4
# the levels' final layouts: those of the released change
HANDOFF_TILE ?= $(ECO_TILE)
HANDOFF_TOP ?= $(ECO_TOP)
TOP_VIEWS := $(HANDOFF_TOP)/views
TILE_VIEWS := $(HANDOFF_TILE)/views
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
# The tile's models for chip integration are the views that the top's layout and sign-off read (views-tile),
# written one corner a session from the layout's constraints with scan_en free, so that one model holds both modes.
TILE_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/dec_tile_$(corner).lib)
models-tile: $(TILE_MODELS)

# the top's views: abstract and parasitics in one session, then each corner's
# timing model in a session of its own, on the tile's model of that corner and
# from the layout's constraints, so that it too holds both modes
TOP_VIEW_SDC := $(TOP_VIEWS)/$(notdir $(TOP_FLOW_SDC))
TOP_VIEW_ENV = env VIEW_THREADS=$(HANDOFF_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) TOP_LEFS="$(LEFS)" \
    TILE_LEF=$(HANDOFF_TILE)/dec_tile.lef TOP_BUILD=$(HANDOFF_TOP) VIEW_DIR=$(TOP_VIEWS)
views-top: $(TOP_VIEWS)/dec_top.lef $(TOP_VIEWS)/dec_top.spef \
    $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/dec_top_$(corner).lib)

$(TOP_VIEW_SDC): $(TOP_FLOW_SDC) $(TOP_SDC)
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $(TOP_SDC) > $(@D)/$(notdir $(TOP_SDC))
	sed '/set_driving_cell/d' $(TOP_FLOW_SDC) > $@

$(TOP_VIEWS)/layout.sum: $(HANDOFF_TOP)/final.odb $(HANDOFF_TILE)/dec_tile.lef flow/top/views.tcl FORCE
	$(call stamp,$(PNR) $(LEFS))

$(TOP_VIEWS)/dec_top.lef $(TOP_VIEWS)/dec_top.spef &: $(TOP_VIEWS)/layout.sum
	$(call run_logged,$(TOP_VIEWS)/layout.log,$(TOP_VIEW_ENV) VIEW_CORNER=layout $(PNR) flow/top/views.tcl)
	@ls -l $(TOP_VIEWS)/dec_top.lef $(TOP_VIEWS)/dec_top.spef

$(TOP_VIEWS)/dec_top_%.sum: $(HANDOFF_TOP)/final.odb $(TOP_VIEWS)/dec_top.spef $(TOP_VIEW_SDC) $(HANDOFF_TILE)/dec_tile.lef \
    $(HANDOFF_TILE)/dec_tile_%.lib flow/top/views.tcl $(VIEW_SETUP) FORCE
	$(call stamp,$(PNR) $(LEFS) $(VIEW_LIBS_$*))

# the stamps are kept, or make would take them for intermediate files
.PRECIOUS: $(TOP_VIEWS)/dec_top_%.sum
$(TOP_VIEWS)/dec_top_%.lib: $(TOP_VIEWS)/dec_top_%.sum
	$(call run_logged,$(TOP_VIEWS)/views_$*.log,$(TOP_VIEW_ENV) VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" \
	    VIEW_TILE_LIB=$(HANDOFF_TILE)/dec_tile_$*.lib VIEW_SDC=$(TOP_VIEW_SDC) VIEW_SETUP=$(VIEW_SETUP) \
	    $(PNR) flow/top/views.tcl)
	@ls -l $@

# Plain constraints, a file for each level, mode and corner: the sign-off constraints as the timer reads them on
# the routed level, with each port budget moved from the mean clock arrival at the registers to the clock edge at
# the port. The files of the layout's constraints (flow) serve the correlation of the models alone.
PLAIN_SDC = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(3),$(1)/$(2)_$(corner).$(mode).sdc))
PLAIN_ENV = env VIEW_THREADS=$(HANDOFF_THREADS) VIEW_SETUP=$(VIEW_SETUP) PLAIN_CORNER=$(1) PLAIN_OUT=$@ \
    PLAIN_SOURCE=$(CONSTRAINTS)/$(3).$(2).sdc
plain-sdc: $(call PLAIN_SDC,$(TILE_VIEWS),dec_tile,$(HANDOFF_MODES) flow) \
    $(call PLAIN_SDC,$(TOP_VIEWS),dec_top,$(HANDOFF_MODES) flow)

$(TILE_VIEWS)/dec_tile_%.sdc: $(HANDOFF_TILE)/final.odb $(HANDOFF_TILE)/dec_tile.spef $(wildcard $(CONSTRAINTS)/dec_tile.*.sdc) \
    flow/handoff_sdc.tcl $(VIEW_SETUP)
	@mkdir -p $(@D)
	$(call run_logged,$(@:.sdc=.log),$(call PLAIN_ENV,$(basename $*),$(subst .,,$(suffix $*)),dec_tile) \
	    PLAIN_LEFS="$(LEFS)" PLAIN_LIBS="$(VIEW_LIBS_$(basename $*))" PLAIN_DB=$(HANDOFF_TILE)/final.odb \
	    PLAIN_SPEF=$(HANDOFF_TILE)/dec_tile.spef $(PNR) flow/handoff_sdc.tcl)

$(TOP_VIEWS)/dec_top_%.sdc: $(HANDOFF_TOP)/final.odb $(TOP_VIEWS)/dec_top.spef $(TILE_MODELS) \
    $(wildcard $(CONSTRAINTS)/dec_top.*.sdc) flow/handoff_sdc.tcl $(VIEW_SETUP)
	$(call run_logged,$(@:.sdc=.log),$(call PLAIN_ENV,$(basename $*),$(subst .,,$(suffix $*)),dec_top) \
	    PLAIN_LEFS="$(LEFS) $(HANDOFF_TILE)/dec_tile.lef" PLAIN_DB=$(HANDOFF_TOP)/final.odb PLAIN_SPEF=$(TOP_VIEWS)/dec_top.spef \
	    PLAIN_LIBS="$(VIEW_LIBS_$(basename $*)) $(HANDOFF_TILE)/dec_tile_$(basename $*).lib" $(PNR) flow/handoff_sdc.tcl)

# hand-off netlists: each level's routed netlist with the layout's supply pins as ports, and the top's tile
# instances joined to them. The routed netlists themselves keep none, because sign-off and the power runs read them.
$(TOP_VIEWS)/dec_top.v: $(HANDOFF_TOP)/final.odb flow/supply_ports.py
	@mkdir -p $(@D)
	python3 flow/supply_ports.py $(HANDOFF_TOP)/final.v $(HANDOFF_TOP)/final.def $@ dec_top dec_tile

$(TILE_VIEWS)/dec_tile.v: $(HANDOFF_TILE)/final.odb flow/supply_ports.py
	@mkdir -p $(@D)
	python3 flow/supply_ports.py $(HANDOFF_TILE)/final.v $(HANDOFF_TILE)/final.def $@ dec_tile

# hand-off set under the names of the integration notes
# each entry is name:source, or name:source:database for a file that is written beside a database and has
# no rule of its own, so that a parallel make waits for that database
HANDOFF_SOURCES := \
    dec_top.gds:$(HANDOFF_TOP)/final.gds \
    dec_top.lef:$(TOP_VIEWS)/dec_top.lef \
    $(foreach corner,$(HANDOFF_CORNERS),dec_top_$(corner).lib:$(TOP_VIEWS)/dec_top_$(corner).lib) \
    dec_top.v:$(TOP_VIEWS)/dec_top.v \
    dec_top.spef:$(TOP_VIEWS)/dec_top.spef \
    $(foreach sdc,$(call PLAIN_SDC,$(TOP_VIEWS),dec_top,$(HANDOFF_MODES)),$(notdir $(sdc)):$(sdc)) \
    dec_tile.gds:$(HANDOFF_TILE)/final.gds \
    dec_tile.lef:$(HANDOFF_TILE)/dec_tile.lef:$(HANDOFF_TILE)/final.odb \
    $(foreach corner,$(HANDOFF_CORNERS),dec_tile_$(corner).lib:$(HANDOFF_TILE)/dec_tile_$(corner).lib) \
    dec_tile.v:$(TILE_VIEWS)/dec_tile.v \
    dec_tile.spef:$(HANDOFF_TILE)/dec_tile.spef:$(HANDOFF_TILE)/final.odb \
    $(foreach sdc,$(call PLAIN_SDC,$(TILE_VIEWS),dec_tile,$(HANDOFF_MODES)),$(notdir $(sdc)):$(sdc))
HANDOFF_FILES := $(foreach entry,$(HANDOFF_SOURCES),$(HANDOFF)/$(word 1,$(subst :, ,$(entry))))

define handoff_copy
$(HANDOFF)/$(word 1,$(1)): $(wordlist 2,3,$(1))
	@mkdir -p $$(@D)
	cp $(word 2,$(1)) $$@
endef
$(foreach entry,$(HANDOFF_SOURCES),$(eval $(call handoff_copy,$(subst :, ,$(entry)))))

# both products' sets, each with its new tile and the top change; files of an
# earlier set that a set no longer holds are taken out, and the power report's
# folder stays
handoff: rules-900mhz-handoff rules-1ghz-handoff

handoff-set: $(TILE_MODELS) views-top plain-sdc $(HANDOFF_FILES)
	@for file in $(HANDOFF)/*; do [ -d $$file ] && continue; \
	    case " $(HANDOFF_FILES) " in *" $$file "*) ;; *) rm -v $$file ;; esac; done
	@ls -l $(HANDOFF_FILES)

# the hand-off set as it stands: files, cells and pins against the LEF and the RTL, and clock-to-output
# by corner
HANDOFF_CHECK_TIMEOUT ?= 900
HANDOFF_RTL ?= $(ECO_ROOT)rtl
# both products' sets; handoff-check-set checks the one that the variables name
handoff-check: rules-900mhz-handoff-check rules-1ghz-handoff-check

handoff-check-set:
	@mkdir -p $(TOP_VIEWS)
	@status=0; timeout $(HANDOFF_CHECK_TIMEOUT) python3 tests/handoff_check.py $(HANDOFF) --rtl $(HANDOFF_RTL) \
	    > $(TOP_VIEWS)/handoff_check.log 2>&1 || status=$$?; cat $(TOP_VIEWS)/handoff_check.log; \
	if [ $$status -ne 0 ]; then echo "failed with exit code $$status, log in $(TOP_VIEWS)/handoff_check.log"; exit 1; fi

# the models against the plain constraints of each mode and corner, and each model against its netlist and
# parasitics under the layout's constraints made plain
HANDOFF_TIMING_TIMEOUT ?= 1800
handoff-check-set: handoff-timing-check
handoff-timing-check:
	@mkdir -p $(TOP_VIEWS)
	@status=0; timeout $(HANDOFF_TIMING_TIMEOUT) python3 tests/handoff_timing.py $(HANDOFF) \
	    $(foreach corner,$(HANDOFF_CORNERS),--libs $(corner) "$(VIEW_LIBS_$(corner))") \
	    --flow-sdc dec_tile $(TILE_VIEWS) --flow-sdc dec_top $(TOP_VIEWS) --jobs $(HANDOFF_THREADS) \
	    > $(TOP_VIEWS)/handoff_timing.log 2>&1 || status=$$?; cat $(TOP_VIEWS)/handoff_timing.log; \
	if [ $$status -ne 0 ]; then echo "failed with exit code $$status, log in $(TOP_VIEWS)/handoff_timing.log"; exit 1; fi
