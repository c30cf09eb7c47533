.PHONY: power power-tile power-top slvt-share flat-timing tile-budgets power-report power-report-runs

POWER := build/power
POWER_PYTHON ?= python3
POWER_THREADS ?= 4
POWER_RUNS := virus evex15 idle
POWER_LOAD_RUNS := virus evex15
POWER_IDLE_RUNS := idle
POWER_TT_LIBS = $(subst _SS_,_TT_,$(SLOW_LIBS))
# POWER_SOURCES names the folder of a patched copy of the sources, whose
# testbench reads the copy's cases
POWER_SOURCES ?=
POWER_HARNESS = tests/power/power_tb.sv $(POWER_SOURCES)tb/dec_tb.sv
# arguments added to every power run of the bench, such as a grade's period
POWER_PLUSARGS ?=
POWER_CASES = $(foreach run,$(POWER_RUNS),$(POWER_SOURCES)tests/cases/$(run).in.hex $(POWER_SOURCES)tests/cases/$(run).exp.hex)
POWER_TOP_RTL = $(addprefix $(POWER_SOURCES),$(TOP_RTL))
POWER_TILE_DIR ?= build/tile
# the tables and drop maps of the released layouts are kept in runs/; other
# layouts write theirs into a folder of their own
POWER_RECORD ?= runs
POWER_TOP_STAGE ?= final
POWER_TOP_DIR ?= build/top

# the tile's sign-off power workload, a bench instance and a run, which the
# reports hold to the heaviest of the table
POWER_TILE_DESIGN ?= designs/dec_tile.json
POWER_TILE_CONFIG ?= signoff/dec_tile.toml
POWER_WORKLOAD = --tile-design $(POWER_TILE_DESIGN) --tile-config $(POWER_TILE_CONFIG)

# each run's power window, as the bench prints it
POWER_WINDOW_virus := virus_start_ns,virus_end_ns
POWER_WINDOW_evex15 := evex15_start_ns,evex15_end_ns
POWER_WINDOW_idle := idle_start_ns,idle_end_ns

POWER_ENV = env POWER_LEFS="$(LEFS)" POWER_LIBS="$(POWER_TT_LIBS)" POWER_RC=$(PLATFORM_DIR)/setRC.tcl \
    POWER_RUNS="$(POWER_RUNS)" POWER_IDLE_RUNS="$(POWER_IDLE_RUNS)"

# the tile's netlist, layout and parasitics are taken together, so that the
# simulated netlist is the one whose layout is analysed
$(POWER)/tile/inputs/dec_tile.v: $(POWER_TILE_DIR)/final.v $(POWER_TILE_DIR)/final.def $(POWER_TILE_DIR)/dec_tile.spef
	@mkdir -p $(@D)
	cp $(POWER_TILE_DIR)/final.def $(@D)/dec_tile.def
	cp $(POWER_TILE_DIR)/dec_tile.spef $(@D)/dec_tile.spef
	cp $(POWER_TILE_DIR)/final.v $@

# gate-level tiles under the top's RTL, one run of the bench each, activity of
# every tile instance over the run's window
$(POWER)/tile/%/done: $(POWER)/tile/inputs/dec_tile.v $(CELL_MODELS) $(POWER_HARNESS) $(POWER_TOP_RTL) $(POWER_CASES) \
        tests/power/vcd_saif.py
	@mkdir -p $(@D)
	@rm -f $@
	@echo "simulating $*, log in $(@D)/sim.log"
	@$(SIM) $(POWER_HARNESS) $(POWER_TOP_RTL) $< $(CELL_MODELS) +test=$* $(POWER_PLUSARGS) +dump=$(@D)/dump.vcd +dump_scope=tiles \
	    > $(@D)/sim.log 2>&1 || { tail -20 $(@D)/sim.log; echo "FAIL simulation of $*, see $(@D)/sim.log"; exit 1; }
	@tail -1 $(@D)/sim.log | grep -q "^BENCH PASS" || { tail -20 $(@D)/sim.log; echo "FAIL: no BENCH PASS in $(@D)/sim.log"; exit 1; }
	$(POWER_PYTHON) tests/power/vcd_saif.py $(@D)/dump.vcd --log $(@D)/sim.log --window $(POWER_WINDOW_$*) \
	    $(foreach k,0 1 2 3 4 5 6 7,--scope power_tb.bench.dut.u_tile_$(k)=$(@D)/u_tile_$(k).saif)
	@rm $(@D)/dump.vcd
	@touch $@

# tile power of every instance and run at TT, and the drop of both rails at the
# heaviest load and the heaviest idle activity
$(POWER)/tile/power.tsv: $(foreach run,$(POWER_RUNS),$(POWER)/tile/$(run)/done) tests/power/tile_power.tcl \
        $(TILE_SDC)
	@echo "tile power and drop, log in $(POWER)/tile/power.log"
	@$(POWER_ENV) POWER_DEF=$(POWER)/tile/inputs/dec_tile.def POWER_SPEF=$(POWER)/tile/inputs/dec_tile.spef \
	    POWER_SDC=$(TILE_SDC) POWER_SAIF_DIR=$(POWER)/tile POWER_OUT=$(POWER)/tile \
	    openroad -exit -no_init -threads $(POWER_THREADS) tests/power/tile_power.tcl > $(POWER)/tile/power.log 2>&1 \
	    || { grep -v STA-1212 $(POWER)/tile/power.log | tail -20; echo "FAIL tile power, see $(POWER)/tile/power.log"; \
	    rm -f $@; exit 1; }

power-tile: $(POWER)/tile/power.tsv
	$(POWER_PYTHON) tests/power/power_report.py tile --power $(POWER)/tile/power.tsv \
	    --load-runs $(POWER_LOAD_RUNS) --idle-runs $(POWER_IDLE_RUNS) $(POWER_WORKLOAD) \
	    --out $(POWER)/tile/power_workloads.txt
	$(POWER_PYTHON) tests/power/ir_map.py --level tile --cases $(POWER)/tile/ir_cases.tsv --dir $(POWER)/tile \
	    --def $(POWER)/tile/inputs/dec_tile.def --limit 0.6 --images $(POWER_RECORD)

# the top's layout: a stage that is not there stops each target below with
# this message; POWER_TOP_STAGE=placed runs on the placed top as an estimate
POWER_TOP_NETLIST = $(POWER_TOP_DIR)/$(POWER_TOP_STAGE).v
POWER_TOP_DEF = $(POWER_TOP_DIR)/$(POWER_TOP_STAGE).def
POWER_TOP_ROUTED = $(if $(filter final,$(POWER_TOP_STAGE)),1,0)
$(foreach file,$(POWER_TOP_NETLIST) $(POWER_TOP_DEF),$(if $(wildcard $(file)),,$(eval $(file): ; \
    @echo "FAIL: $(file) is missing; the top has not reached $(POWER_TOP_STAGE)"; exit 1)))

# share of SLVT cells in the tile, the top's own cells and the block
slvt-share: $(POWER_TOP_DEF)
	$(POWER_PYTHON) tests/power/slvt_share.py --tile-def $(POWER_TILE_DIR)/final.def --top-def $(POWER_TOP_DEF)

# the top's parasitics: extracted from a routed top, estimated from a placed one
FLAT := build/flat
FLAT_TOP_SPEF := $(FLAT)/dec_top_$(POWER_TOP_STAGE).spef
FLAT_ENV = env FLAT_LEFS="$(LEFS) $(POWER_TILE_DIR)/dec_tile.lef" FLAT_RC=$(PLATFORM_DIR)/setRC.tcl \
    FLAT_RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

$(FLAT_TOP_SPEF): $(POWER_TOP_DEF) $(POWER_TILE_DIR)/dec_tile.lef tests/timing/top_parasitics.tcl
	@mkdir -p $(@D)
	@echo "parasitics of the $(POWER_TOP_STAGE) top, log in $(@D)/parasitics_$(POWER_TOP_STAGE).log"
	@$(FLAT_ENV) FLAT_TOP_DEF=$(POWER_TOP_DEF) FLAT_TOP_ROUTED=$(POWER_TOP_ROUTED) FLAT_TOP_SPEF=$@ \
	    FLAT_LIBS="$(SLOW_LIBS) $(POWER_TILE_DIR)/dec_tile_SS.lib" openroad -exit -no_init -threads $(POWER_THREADS) \
	    tests/timing/top_parasitics.tcl > $(@D)/parasitics_$(POWER_TOP_STAGE).log 2>&1 \
	    || { tail -20 $(@D)/parasitics_$(POWER_TOP_STAGE).log; rm -f $@; exit 1; }

# flat timing of the top's and the tiles' netlists with each level's parasitics,
# one session for each mode and corner
FLAT_MODES := func shift
FLAT_LIB_DIR := $(FLAT)/liberty
FLAT_SEQ_LIBS = $(filter %_SEQ_LVT_SS_nldm_220123.lib %_SEQ_RVT_SS_nldm_220123.lib %_SEQ_SLVT_SS_nldm_220123.lib \
    %_SEQ_LVT_FF_nldm_220123.lib %_SEQ_RVT_FF_nldm_220123.lib %_SEQ_SLVT_FF_nldm_220123.lib,$(SLOW_LIBS) $(FAST_LIBS))
FLAT_MENDED = $(addprefix $(FLAT_LIB_DIR)/,$(notdir $(FLAT_SEQ_LIBS)))
FLAT_LIBS_slow = $(filter-out $(FLAT_SEQ_LIBS),$(SLOW_LIBS)) $(filter %_SS_nldm_220123.lib,$(FLAT_MENDED))
FLAT_LIBS_fast = $(filter-out $(FLAT_SEQ_LIBS),$(FAST_LIBS)) $(filter %_FF_nldm_220123.lib,$(FLAT_MENDED))

# The kit's clock gate conditions its clock arc on its enables, so that with
# SE held at 1 in shift the timer passes no rising edge through it and leaves
# every register behind it untimed. A run-time copy of the library drops that
# condition on the arc.
$(FLAT_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@.new
	@test $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $<) -gt $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $@.new) \
	    || { echo "FAIL: no clock gate arc condition taken out of $<"; exit 1; }
	mv $@.new $@
FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,slow fast,$(FLAT)/$(POWER_TOP_STAGE)_$(mode)_$(corner).rpt))

$(FLAT)/$(POWER_TOP_STAGE)_%.rpt: $(FLAT_TOP_SPEF) $(FLAT_MENDED) $(POWER_TOP_NETLIST) $(POWER_TILE_DIR)/final.v \
        $(POWER_TILE_DIR)/dec_tile.spef tests/timing/flat.tcl $(CONSTRAINTS)/dec_top.func.sdc $(CONSTRAINTS)/dec_top.shift.sdc
	@env FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	    FLAT_LIBS="$(FLAT_LIBS_$(word 2,$(subst _, ,$*)))" FLAT_SDC=$(CONSTRAINTS)/dec_top.$(word 1,$(subst _, ,$*)).sdc \
	    FLAT_TILE_NETLIST=$(POWER_TILE_DIR)/final.v FLAT_TOP_NETLIST=$(POWER_TOP_NETLIST) \
	    FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TILE_SPEF=$(POWER_TILE_DIR)/dec_tile.spef FLAT_OUT=$@.new \
	    sta -no_init -exit -threads 1 tests/timing/flat.tcl > $(FLAT)/$(POWER_TOP_STAGE)_$*.log 2>&1; \
	    status=$$?; cat $@.new 2>/dev/null || tail -20 $(FLAT)/$(POWER_TOP_STAGE)_$*.log; \
	    grep -q "^FLAT PASS" $@.new 2>/dev/null && [ $$status -eq 0 ] && mv $@.new $@

flat-timing: $(FLAT_REPORTS)
	@echo "flat timing of the $(POWER_TOP_STAGE) top: $(FLAT_REPORTS)"

# the tiles' port budgets against the flat top: every pin of every tile, setup
# at the slow corner and hold at the fast one, held to the tile's constraints
BUDGET_TILE_SDC ?= $(TILE_SDC)
BUDGET_REPORTS := $(foreach corner,slow fast,$(FLAT)/budgets_$(POWER_TOP_STAGE)_$(corner).rpt)

$(FLAT)/budgets_$(POWER_TOP_STAGE)_%.rpt: $(FLAT_TOP_SPEF) $(FLAT_MENDED) $(POWER_TOP_NETLIST) $(POWER_TILE_DIR)/final.v \
        $(POWER_TILE_DIR)/dec_tile.spef tests/timing/tile_budgets.tcl flow/top/budgets.tcl $(CONSTRAINTS)/dec_top.func.sdc \
        $(BUDGET_TILE_SDC)
	@rm -f $@
	@env BUDGET_CORNER=$* BUDGET_LIBS="$(FLAT_LIBS_$*)" BUDGET_TOP_SDC=$(CONSTRAINTS)/dec_top.func.sdc \
	    BUDGET_TILE_SDC=$(BUDGET_TILE_SDC) BUDGET_TILE_NETLIST=$(POWER_TILE_DIR)/final.v \
	    BUDGET_TOP_NETLIST=$(POWER_TOP_NETLIST) BUDGET_TOP_SPEF=$(FLAT_TOP_SPEF) \
	    BUDGET_TILE_SPEF=$(POWER_TILE_DIR)/dec_tile.spef BUDGET_OUT=$@.new \
	    sta -no_init -exit -threads 1 tests/timing/tile_budgets.tcl > $(FLAT)/budgets_$(POWER_TOP_STAGE)_$*.log 2>&1; \
	    status=$$?; cat $@.new 2>/dev/null || tail -20 $(FLAT)/budgets_$(POWER_TOP_STAGE)_$*.log; \
	    grep -q "^BUDGETS PASS" $@.new 2>/dev/null && [ $$status -eq 0 ] && mv $@.new $@

tile-budgets: $(BUDGET_REPORTS)
	@echo "tile port budgets against the $(POWER_TOP_STAGE) top: $(BUDGET_REPORTS)"

# block runs: the top's gate-level netlist with the tiles', activity of every cell
$(POWER)/$(POWER_TOP_STAGE)/%/done: $(POWER_TOP_NETLIST) $(POWER)/tile/inputs/dec_tile.v $(CELL_MODELS) \
        $(POWER_HARNESS) $(POWER_CASES) tests/power/vcd_saif.py
	@mkdir -p $(@D)
	@rm -f $@
	@echo "simulating $* on the $(POWER_TOP_STAGE) top, log in $(@D)/sim.log"
	@$(SIM) $(POWER_HARNESS) $(POWER_TOP_NETLIST) $(POWER)/tile/inputs/dec_tile.v $(CELL_MODELS) +test=$* \
	    $(POWER_PLUSARGS) +dump=$(@D)/dump.vcd +dump_scope=block > $(@D)/sim.log 2>&1 \
	    || { tail -20 $(@D)/sim.log; echo "FAIL simulation of $*, see $(@D)/sim.log"; exit 1; }
	@tail -1 $(@D)/sim.log | grep -q "^BENCH PASS" || { tail -20 $(@D)/sim.log; echo "FAIL: no BENCH PASS in $(@D)/sim.log"; exit 1; }
	$(POWER_PYTHON) tests/power/vcd_saif.py $(@D)/dump.vcd --log $(@D)/sim.log --window $(POWER_WINDOW_$*) \
	    --scope power_tb.bench.dut=$(@D)/dut.saif
	@rm $(@D)/dump.vcd
	@touch $@

POWER_BLOCK := $(POWER)/$(POWER_TOP_STAGE)

$(POWER_BLOCK)/power.tsv: $(foreach run,$(POWER_RUNS),$(POWER_BLOCK)/$(run)/done) $(FLAT_TOP_SPEF) \
        tests/power/block_power.tcl $(TOP_SDC)
	@echo "block power, log in $(POWER_BLOCK)/power.log"
	@env POWER_LIBS="$(POWER_TT_LIBS)" POWER_RUNS="$(POWER_RUNS)" POWER_TILE_NETLIST=$(POWER)/tile/inputs/dec_tile.v \
	    POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) POWER_SDC=$(TOP_SDC) POWER_TOP_SPEF=$(FLAT_TOP_SPEF) \
	    POWER_TILE_SPEF=$(POWER)/tile/inputs/dec_tile.spef POWER_SAIF_DIR=$(POWER_BLOCK) POWER_OUT=$(POWER_BLOCK) \
	    sta -no_init -exit -threads $(POWER_THREADS) tests/power/block_power.tcl > $(POWER_BLOCK)/power.log 2>&1 \
	    || { grep -v STA-1212 $(POWER_BLOCK)/power.log | tail -20; echo "FAIL block power, see $(POWER_BLOCK)/power.log"; \
	    rm -f $@; exit 1; }
	@test -s $@ || { echo "FAIL block power: no table, see $(POWER_BLOCK)/power.log"; exit 1; }

# the top's grid fed at the bumps, the tiles at their measured power
$(POWER_BLOCK)/ir_cases.tsv: $(POWER_BLOCK)/power.tsv $(POWER_TOP_DEF) $(TOP_SOURCES) tests/power/top_ir.tcl \
        tests/power/bump_sources.py
	$(POWER_PYTHON) tests/power/bump_sources.py $(TOP_SOURCES) --layer M9 --out $(POWER_BLOCK)/sources
	@echo "top drop, log in $(POWER_BLOCK)/ir.log"
	@$(POWER_ENV) POWER_LEFS="$(LEFS) $(POWER_TILE_DIR)/dec_tile.lef" POWER_LIBS="$(POWER_TT_LIBS) $(POWER_TILE_DIR)/dec_tile_TT.lib" \
	    POWER_DEF=$(POWER_TOP_DEF) POWER_SDC=$(TOP_SDC) POWER_TOP_SPEF=$(FLAT_TOP_SPEF) \
	    POWER_BLOCK_TABLE=$(POWER_BLOCK)/power.tsv POWER_SAIF_DIR=$(POWER_BLOCK) POWER_OUT=$(POWER_BLOCK) \
	    POWER_SOURCES_DIR=$(POWER_BLOCK)/sources POWER_LOAD_RUNS="$(POWER_LOAD_RUNS)" \
	    openroad -exit -no_init -threads $(POWER_THREADS) tests/power/top_ir.tcl > $(POWER_BLOCK)/ir.log 2>&1 \
	    || { grep -v STA-1212 $(POWER_BLOCK)/ir.log | tail -20; echo "FAIL top drop, see $(POWER_BLOCK)/ir.log"; \
	    rm -f $@; exit 1; }

# pictures of the top only from its routed layout
POWER_TOP_IMAGES = $(if $(filter final,$(POWER_TOP_STAGE)),$(POWER_RECORD),$(POWER_BLOCK))

power-top: $(POWER)/tile/power.tsv $(POWER_BLOCK)/power.tsv $(POWER_BLOCK)/ir_cases.tsv
	$(POWER_PYTHON) tests/power/power_report.py block --power $(POWER)/tile/power.tsv --block $(POWER_BLOCK)/power.tsv \
	    --stage $(POWER_TOP_STAGE) --load-runs $(POWER_LOAD_RUNS) --idle-runs $(POWER_IDLE_RUNS) $(POWER_WORKLOAD) \
	    --out $(if $(filter final,$(POWER_TOP_STAGE)),$(POWER_RECORD)/power_workloads.txt,$(POWER_BLOCK)/power_workloads.txt)
	$(POWER_PYTHON) tests/power/ir_map.py --level top --cases $(POWER_BLOCK)/ir_cases.tsv --dir $(POWER_BLOCK) \
	    --def $(POWER_TOP_DEF) --limit 1.8 --images $(POWER_TOP_IMAGES)

power: power-tile power-top

# power and drop of both levels for the hand-off, from the whole sign-off runs
# and the power scripts' outputs on the final layouts
POWER_REPORT_TILE ?= build/signoff/dec_tile
POWER_REPORT_TOP ?= build/signoff/dec_top
POWER_REPORT ?= build/handoff/900mhz/power

power-report:
	$(POWER_PYTHON) tests/power/power_handoff.py --tile-signoff $(POWER_REPORT_TILE) --top-signoff $(POWER_REPORT_TOP) \
	    --tile-def $(POWER_TILE_DIR)/final.def --top-def $(POWER_TOP_DEF) \
	    --tile-power $(POWER)/tile --block-power $(POWER)/final $(POWER_WORKLOAD) --out $(POWER_REPORT)

# the report and the drop maps kept in runs/
power-report-runs: power-report
	cp $(POWER_REPORT)/power_ir.txt runs/power_ir.txt
	cp $(foreach level,tile top,$(foreach net,VDD VSS,$(POWER_REPORT)/ir_$(level)_$(net).png)) runs/
