# Granite-EME build: synthesis, layout, checks and sign-off, all under build/

TOP := granite_eme
BUILD := build
THREADS := 8
PYTHON := $(or $(PYTHON_EXE),python3)
SIGNOFF_CONFIG := signoff/$(TOP).toml

.DELETE_ON_ERROR:
.PHONY: all macros synth floorplan place resize cts route gds views picture equiv early ci \
	signoff lock function sim check-macros test-check-macros check-floorplan test-check-floorplan model clean FORCE

all: place

include tools/tools.mk
include tools/equiv.mk
include tools/starts.mk

# design sources and clocks, from design.json
DESIGN_JSON := design.json
design = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join($(1)))')
RTL := $(call design,d["files"])
DESIGN_MACROS := $(call design,d["macros"])
CLOCKS := $(call design,[c["port"] for c in d["clocks"]])
PERIODS := $(call design,[str(c["period_ns"]) for c in d["clocks"]])
BENCH_TOP := $(call design,[d["bench"]["top"]])
BENCH := $(call design,d["bench"]["files"])
SDC := constraints/$(TOP).sdc
SDC_HELPERS := /opt/signoff

# scan ports, held and removed where the RTL lacks the chains
HELD_INPUTS := scan_en=0 test_mode=0
SCAN_OUTPUTS := scan_out

# kit views
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
CELL_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_FAST := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_LIB_TYP := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MEMORY_VIEWS := $(wildcard $(addprefix $(KIT)/sg13g2_sram/,lef/*.lef gds/*.gds lib/*.lib))

# Content stamps. A stage's stamp holds the sha256 of its input files and settings and is
# rewritten only when that changes, so the stage reruns on new content, never on a new date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# release macro list
# Macro views reach synthesis and layout only through the list, as make variables of views.mk.
KIT_DIR := $(BUILD)/kit
MACRO_LIST := $(KIT_DIR)/macros.txt

macros: $(MACRO_LIST)

$(KIT_DIR)/macros.sha256: FORCE
	$(call stamp,scripts/macro_list.tcl $(MEMORY_VIEWS),$(KIT))

$(MACRO_LIST): $(KIT_DIR)/macros.sha256
	tclsh scripts/macro_list.tcl $@

$(KIT_DIR)/views.mk: $(MACRO_LIST) $(DESIGN_JSON)
	@awk -v wanted="$(DESIGN_MACROS)" ' \
	  BEGIN { count = split(wanted, names, " ") } \
	  !/^#/ { lef[$$1] = $$2; gds[$$1] = $$3; slow[$$1] = $$4; typ[$$1] = $$5; fast[$$1] = $$6 } \
	  END { \
	    for (i = 1; i <= count; i++) { \
	      name = names[i]; \
	      if (!(name in lef)) { print name " is not on the release list" > "/dev/stderr"; exit 1 } \
	      lefs = lefs " " lef[name]; gdss = gdss " " gds[name]; \
	      slows = slows " " slow[name]; typs = typs " " typ[name]; fasts = fasts " " fast[name] \
	    } \
	    print "MACRO_LEFS :=" lefs; print "MACRO_GDS :=" gdss; print "MACRO_LIBS_SLOW :=" slows; \
	    print "MACRO_LIBS_TYP :=" typs; print "MACRO_LIBS_FAST :=" fasts \
	  }' $(MACRO_LIST) > $@

ifneq ($(MAKECMDGOALS),clean)
include $(KIT_DIR)/views.mk
endif

LIBS_SLOW = $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)
LIBS_FAST = $(CELL_LIB_FAST) $(MACRO_LIBS_FAST)
LIBS_TYP = $(CELL_LIB_TYP) $(MACRO_LIBS_TYP)
CHECK_MACROS = $(PYTHON) scripts/check_macros --list $(MACRO_LIST) --cells $(CELL_LEF) \
	--memories $(KIT)/sg13g2_sram/lef

# synthesis
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v

synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,tools/tools.mk $(SYNTH_SCRIPT) design.json $(RTL) $(SDC) $(SDC_HELPERS)/sdc.tcl \
	  $(LIBS_SLOW) $(TECH_LEF),$(SYNTH) $(RTL))

# every RTL file is read, so a file that design.json leaves out is an error
RTL_UNLISTED := $(filter-out $(RTL),$(wildcard rtl/*.sv))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	@test -z "$(RTL_UNLISTED)" || { echo "design.json does not list $(RTL_UNLISTED)"; exit 1; }
	@echo "synthesis: $(SYNTH_SCRIPT), log in $(SYNTH_DIR)/synth.log"
	@rm -rf $(SYNTH_DIR)/stages
	@SYNTH_TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_FILES="$(RTL)" LIBS_SLOW="$(LIBS_SLOW)" \
	  TECH_LEF=$(TECH_LEF) SDC=$(SDC) SDC_DIR=$(SDC_HELPERS) THREADS=$(THREADS) \
	  $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/cells.txt
	$(CHECK_MACROS) $@

# layout
# The scripts in flow/ run in the layout tool, one a stage. Each reads the environment below,
# the DEF that the stage before wrote into OUT_DIR (the floorplan reads NETLIST instead), and
# writes OUT_DIR/STAGE.def and STAGE.odb. The grid stage also swaps the flops for scan flops,
# and the placement stitches the chains.
LAYOUT_DIR := $(BUILD)/layout
LAYOUT_ENV = NETLIST=$(NETLIST) SDC=$(SDC) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	MACRO_LEFS="$(MACRO_LEFS)" LIBS_SLOW="$(LIBS_SLOW)" LIBS_FAST="$(LIBS_FAST)" \
	OUT_DIR=$(LAYOUT_DIR) THREADS=$(THREADS)
LAYOUT_VIEWS = tools/tools.mk $(SDC) $(SDC_HELPERS)/sdc.tcl $(TECH_LEF) $(CELL_LEF) \
	$(MACRO_LEFS) $(LIBS_SLOW) $(LIBS_FAST)

# layout_stage,NAME,SCRIPT
define layout_stage
	@echo "layout: $(2), log in $(LAYOUT_DIR)/$(1).log"
	@$(LAYOUT_ENV) $(LAYOUT) $(2) > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -20 $(LAYOUT_DIR)/$(1).log; exit 1; }
endef

floorplan: $(LAYOUT_DIR)/pdn.def
place: $(LAYOUT_DIR)/placed.def

$(LAYOUT_DIR)/floorplan.sha256: FORCE $(NETLIST)
	$(call stamp,flow/floorplan.tcl $(NETLIST) $(LAYOUT_VIEWS),$(LAYOUT))

$(LAYOUT_DIR)/floorplan.def: $(LAYOUT_DIR)/floorplan.sha256
	$(call layout_stage,floorplan,flow/floorplan.tcl)

$(LAYOUT_DIR)/pdn.sha256: FORCE $(LAYOUT_DIR)/floorplan.def
	$(call stamp,flow/pdn.tcl flow/scan.tcl $(LAYOUT_DIR)/floorplan.def $(LAYOUT_VIEWS),$(LAYOUT))

$(LAYOUT_DIR)/pdn.def: $(LAYOUT_DIR)/pdn.sha256
	$(call layout_stage,pdn,flow/pdn.tcl)

$(LAYOUT_DIR)/placed.sha256: FORCE $(LAYOUT_DIR)/pdn.def
	$(call stamp,flow/place.tcl flow/spares.tcl flow/scan.tcl flow/reset_tree.tcl $(LAYOUT_DIR)/pdn.def $(LAYOUT_VIEWS),$(LAYOUT))

$(LAYOUT_DIR)/placed.def: $(LAYOUT_DIR)/placed.sha256
	$(call layout_stage,place,flow/place.tcl)

# the placed and final netlists, with the scan chains, for the equivalence, scan and reset checks
$(LAYOUT_DIR)/%.v: $(LAYOUT_DIR)/%.def
	@printf 'read_db %s\nwrite_verilog -remove_cells [get_lib_cells sg13g2_fill_*] %s\n' \
	  $(LAYOUT_DIR)/$*.odb $@ > $(LAYOUT_DIR)/netlist_$*.tcl
	$(call layout_stage,netlist_$*,$(LAYOUT_DIR)/netlist_$*.tcl)

check-floorplan: $(LAYOUT_DIR)/placed.def
	@$(LAYOUT_ENV) $(LAYOUT) scripts/check_floorplan.tcl

# The check must reject the rotated macro, the misplaced pin and the moved die of the bad case.
BAD_FLOORPLAN := tests/cases/check_floorplan_bad.def

test-check-floorplan: $(MACRO_LIST)
	@if FLOORPLAN_DEF=$(BAD_FLOORPLAN) PLACED_DEF=$(BAD_FLOORPLAN) $(LAYOUT_ENV) $(LAYOUT) \
	    scripts/check_floorplan.tcl > $(KIT_DIR)/bad_floorplan.log 2>&1; then \
	  cat $(KIT_DIR)/bad_floorplan.log; echo "floorplan check accepted $(BAD_FLOORPLAN)"; exit 1; \
	elif grep -q "R90" $(KIT_DIR)/bad_floorplan.log && grep -q "res_valid on west" $(KIT_DIR)/bad_floorplan.log \
	    && grep -q "^FAIL outline .*frozen" $(KIT_DIR)/bad_floorplan.log; then \
	  echo "rejected as it must be: $(BAD_FLOORPLAN)"; \
	else \
	  cat $(KIT_DIR)/bad_floorplan.log; echo "floorplan check failed on $(BAD_FLOORPLAN) for another reason"; exit 1; \
	fi

# equivalence of the placed netlist with the RTL; equiv-final checks the final netlist in a
# folder of its own
EQUIV_DIR := $(BUILD)/equiv
EQUIV_NETLIST := $(LAYOUT_DIR)/placed.v

equiv: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/inputs.sha256: FORCE $(EQUIV_NETLIST)
	$(call stamp,tools/tools.mk $(EQUIV_SCRIPT) $(EQUIV_NETLIST) $(NETLIST) $(RTL) $(LIBS_SLOW),$(EQUIV))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256
	@echo "equivalence: $(EQUIV_NETLIST) against the RTL, log in $(EQUIV_DIR)/equiv.log"
	@rm -f $@
	@$(EQUIV) > $(EQUIV_DIR)/equiv.log 2>&1 || { tail -20 $(EQUIV_DIR)/equiv.log; exit 1; }
	@tail -2 $(EQUIV_DIR)/equiv.log
	@touch $@

# macro list check on the release views, and on the bad case that it must reject
PLACED_VIEWS := $(LAYOUT_DIR)/placed.v $(LAYOUT_DIR)/placed.def

check-macros: $(PLACED_VIEWS)
	$(CHECK_MACROS) $(NETLIST) $(PLACED_VIEWS) \
	  $(wildcard $(FINAL_NETLIST) $(FINAL_DEF) $(FINAL_GDS))

# Each bad case must be rejected for its withdrawn macro. Any other exit, a crash included,
# fails the test.
BAD_MACRO_CASES := $(addprefix tests/cases/withdrawn_macro.,v def gds)

test-check-macros: $(MACRO_LIST)
	@for case in $(BAD_MACRO_CASES); do \
	  $(CHECK_MACROS) $$case > $(KIT_DIR)/bad_case.log 2>&1; \
	  if [ $$? = 1 ] && grep -q "RM_IHPSG13_1P_1024x64_c2_bm_bist (withdrawn" $(KIT_DIR)/bad_case.log; then \
	    echo "rejected as it must be: $$case"; \
	  else \
	    cat $(KIT_DIR)/bad_case.log; echo "not rejected for its withdrawn macro: $$case"; exit 1; \
	  fi; \
	done

# testbench on the RTL in the simulator: make sim TEST=workload SEED=1
TEST := workload
SEED := 1
SIM_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
# Our own model of the SRAM macro, which sign-off also reads ([[macro]] model), takes the
# bench's injected faults through the package ahead of it.
SRAM_MODEL := tb/eme_sram_model.sv

sim:
	$(SIM)

# sign-off
lock:
	signoff lock

# lock, design and testbench checks with the mutants and coverage, which CI runs on every landing
FUNCTION = signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) \
	--out $(BUILD)/signoff/function

function:
	$(FUNCTION)

# The bench's twelve runs at the slower clk_core periods of earlier grades (sign-off runs it at
# design.json's period), each with +period_ns=P last, from one
# two-state build of the simulator with the sign-off's options. A run passes when its last line
# is BENCH PASS and it printed no BENCH FAIL or error. A period fails when its runs together take
# longer than the bench's seconds of design.json. RTL and BENCH_PERIODS_DIR can be set for a
# patched copy of the RTL.
BENCH_PERIODS := 10 9.091
BENCH_PERIODS_DIR = $(BUILD)/bench_periods
BENCH_SECONDS := $(call design,[str(d["bench"]["seconds"])])

bench-periods:
	@rm -rf $(BENCH_PERIODS_DIR) && mkdir -p $(BENCH_PERIODS_DIR)
	@echo "bench build: log in $(BENCH_PERIODS_DIR)/build.log"
	@$(BENCH_VERILATE) $(RTL) $(BENCH) > $(BENCH_PERIODS_DIR)/build.log 2>&1 && test -x $(BENCH_BINARY) || \
	  { tail -20 $(BENCH_PERIODS_DIR)/build.log; echo "FAIL bench build, log in $(BENCH_PERIODS_DIR)/build.log"; exit 1; }
	@status=0; total=0; \
	for period in $(BENCH_PERIODS); do \
	  dir=$(BENCH_PERIODS_DIR)/$$period; mkdir -p $$dir; passed=0; count=0; start=$$(date +%s.%N); \
	  for run in $(BENCH_RUNS); do \
	    log=$$dir/$$(echo $$run | tr -d + | tr = -).log; count=$$((count + 1)); \
	    timeout 120 $(BENCH_BINARY) $(BENCH_BINARY_ARGS) $$(echo $$run | tr , ' ') \
	      +period_ns=$$period > $$log 2>&1; \
	    if [ $$? = 0 ] && [ "$$(grep -v '$(BENCH_BINARY_REPORT)' $$log | tail -1)" = "BENCH PASS" ] && \
	       ! grep -q -e '^BENCH FAIL' -e '$(BENCH_BINARY_ERROR)' $$log; then \
	      passed=$$((passed + 1)); \
	    else \
	      grep -m 3 -e '^ERROR' -e '$(BENCH_BINARY_ERROR)' $$log; \
	      echo "FAIL $$(echo $$run | tr , ' ') at $$period ns, log in $$log"; status=1; \
	    fi; \
	  done; \
	  seconds=$$(echo "$$(date +%s.%N) $$start" | awk '{ printf "%.1f", $$1 - $$2 }'); \
	  total=$$(echo "$$total $$seconds" | awk '{ print $$1 + $$2 }'); \
	  commits=$$(sed -n 's/^NOTE COMMIT bound .*: \([0-9]*\) commits timed at \([0-9]*\) phases.*/\1 \2/p' $$dir/*.log | \
	    awk '{ timed += $$1; phases += $$2 } END { printf "%d commits timed at %d phases", timed, phases }'); \
	  throughput=$$(sed -n 's/^FIGURE throughput_msps //p' $$(ls $$dir/test-workload.log $$dir/test-workload,*.log 2>/dev/null | head -1)); \
	  verdict=PASS; \
	  [ $$count -gt 0 ] && [ $$passed = $$count ] || { verdict=FAIL; status=1; }; \
	  if awk "BEGIN { exit !($$seconds > $(BENCH_SECONDS)) }"; then verdict=FAIL; status=1; fi; \
	  echo "$$verdict clk_core $$period ns: $$passed of $$count runs passed, $$commits, throughput $${throughput:-missing} Msps," \
	    "$$seconds s of $(BENCH_SECONDS) s"; \
	done; \
	echo "bench periods: $$total s in all, logs in $(BENCH_PERIODS_DIR)"; \
	exit $$status

.PHONY: bench-periods

# The bench at 8.333 ns must fail on a ring core whose acknowledge passes three synchronizer
# stages, for its COMMIT window: busy in cycle N max + 1 = 9, where the bound wants done.
WINDOW_BAD := tests/cases/acknowledge_three_stages.patch
WINDOW_DIR := $(BUILD)/window_bad
WINDOW_BAD_ERROR := ^ERROR .*: COMMIT reads 0001 with byte 4 of the read 9 ring cycles after the commit.s closing idle, expected done$$

test-bench-window:
	@rm -rf $(WINDOW_DIR) && mkdir -p $(WINDOW_DIR) && cp -r rtl $(WINDOW_DIR)/
	@patch -s -d $(WINDOW_DIR) -p1 < $(WINDOW_BAD) || { echo "$(WINDOW_BAD) no longer applies"; exit 1; }
	@$(MAKE) --no-print-directory bench-periods BENCH_PERIODS=8.333 BENCH_PERIODS_DIR=$(WINDOW_DIR)/bench \
	  RTL="$(addprefix $(WINDOW_DIR)/,$(RTL))" > $(WINDOW_DIR)/bench.log 2>&1; \
	if [ $$? != 0 ] && grep -q '^FAIL clk_core 8.333 ns' $(WINDOW_DIR)/bench.log && \
	    grep -q '$(WINDOW_BAD_ERROR)' $$(ls $(WINDOW_DIR)/bench/8.333/test-workload.log $(WINDOW_DIR)/bench/8.333/test-workload,*.log 2>/dev/null | head -1); then \
	  echo "rejected as it must be: $(WINDOW_BAD), $$(grep -c '^FAIL +test' $(WINDOW_DIR)/bench.log) of 12 runs failed"; \
	else \
	  tail -5 $(WINDOW_DIR)/bench.log; echo "not rejected for its COMMIT window: $(WINDOW_BAD)"; exit 1; \
	fi

.PHONY: test-bench-window

# reference model: convergence, weight recovery and dark-channel streams
model:
	sh tests/model/run.sh

early: $(LAYOUT_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/placed.def -j $(THREADS)

# The final DEF and GDS come from the clock tree, routing, repair and GDS scripts in flow/.
ROUTED_DEF := $(LAYOUT_DIR)/routed.def
FINAL_DEF := $(LAYOUT_DIR)/final.def
FINAL_NETLIST := $(LAYOUT_DIR)/final.v
FINAL_GDS := $(LAYOUT_DIR)/$(TOP).gds

resize: $(LAYOUT_DIR)/resized.def
cts: $(LAYOUT_DIR)/cts.def
route: $(ROUTED_DEF)
repair: $(FINAL_DEF)
gds: $(FINAL_GDS)

$(LAYOUT_DIR)/resized.sha256: FORCE $(LAYOUT_DIR)/placed.def
	$(call stamp,flow/resize.tcl flow/wire_rc.tcl flow/reset_tree.tcl $(LAYOUT_DIR)/placed.def $(LAYOUT_VIEWS),$(LAYOUT))

$(LAYOUT_DIR)/resized.def: $(LAYOUT_DIR)/resized.sha256
	$(call layout_stage,resize,flow/resize.tcl)

$(LAYOUT_DIR)/cts.sha256: FORCE $(LAYOUT_DIR)/resized.def
	$(call stamp,flow/cts.tcl flow/wire_rc.tcl flow/reset_tree.tcl $(LAYOUT_DIR)/resized.def $(LAYOUT_VIEWS),$(LAYOUT))

$(LAYOUT_DIR)/cts.def: $(LAYOUT_DIR)/cts.sha256
	$(call layout_stage,cts,flow/cts.tcl)

$(LAYOUT_DIR)/routed.sha256: FORCE $(LAYOUT_DIR)/cts.def
	$(call stamp,flow/route.tcl flow/wire_rc.tcl flow/reset_tree.tcl $(LAYOUT_DIR)/cts.def $(LAYOUT_VIEWS),$(LAYOUT))

$(ROUTED_DEF): $(LAYOUT_DIR)/routed.sha256
	$(call layout_stage,route,flow/route.tcl)

# The repair stage mends the timing and design rules that routing left, or passes the routed
# database on unchanged.
$(LAYOUT_DIR)/final.sha256: FORCE $(ROUTED_DEF)
	$(call stamp,flow/repair.tcl flow/wire_rc.tcl flow/reset_tree.tcl $(ROUTED_DEF) $(LAYOUT_VIEWS),$(LAYOUT))

$(FINAL_DEF): $(LAYOUT_DIR)/final.sha256
	$(call layout_stage,repair,flow/repair.tcl)
	@grep '^repair' $(LAYOUT_DIR)/repair.log
	@touch $@

$(LAYOUT_DIR)/gds.sha256: FORCE $(FINAL_DEF)
	$(call stamp,flow/gds.py $(FINAL_DEF) $(CELL_GDS) $(MACRO_GDS) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),$(PYTHON))

$(FINAL_GDS): $(LAYOUT_DIR)/gds.sha256
	DEF=$(FINAL_DEF) GDS=$@ TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	  CELL_GDS=$(CELL_GDS) MACRO_GDS="$(MACRO_GDS)" $(PYTHON) flow/gds.py

# hand-off views
# Each corner's timing view is written in a session of its own, because with both corners
# loaded the fast view would take the slow clock-to-output times. The slow session also
# writes what does not depend on the corner: the abstract, the netlist and the pin order.
# Each mode's constraints come from a session of their own and must then read alone, with
# nothing but the netlist and the slow libraries.
VIEWS_DIR := $(LAYOUT_DIR)/views
VIEW_CORNERS := slow fast
VIEW_MODES := func shift
SPEF_CORNERS := slow typ fast
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEW_SPEFS := $(foreach corner,$(SPEF_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEW_ABSTRACT := $(addprefix $(VIEWS_DIR)/$(TOP),.lef .v _pins.txt)
VIEW_FILES := $(VIEWS_DIR)/$(TOP).gds $(VIEW_ABSTRACT) $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS)
STA ?= sta

views: $(VIEW_FILES)

$(VIEWS_DIR)/inputs.sha256: FORCE $(FINAL_DEF)
	$(call stamp,flow/views.tcl $(FINAL_DEF) $(LAYOUT_VIEWS),$(LAYOUT))

$(VIEWS_DIR)/$(TOP)_slow.lib: LAYOUT_ENV += VIEW_CORNER=slow VIEWS_DIR=$(VIEWS_DIR)
$(VIEWS_DIR)/$(TOP)_fast.lib: LAYOUT_ENV += VIEW_CORNER=fast VIEWS_DIR=$(VIEWS_DIR)

$(VIEW_LIBS): $(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/inputs.sha256
	$(call layout_stage,views_$*,flow/views.tcl)

$(VIEW_ABSTRACT): $(VIEWS_DIR)/$(TOP)_slow.lib
	@test -f $@ || { echo "the slow view session did not write $@"; exit 1; }

$(VIEW_SPEFS): $(VIEWS_DIR)/$(TOP)_%.spef: $(FINAL_DEF)
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/$(TOP)_final_$*.spef $@

$(VIEWS_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/sdc.sha256: FORCE $(FINAL_DEF)
	$(call stamp,flow/views_sdc.tcl scripts/check_sdc.tcl $(FINAL_DEF) $(LAYOUT_VIEWS),$(LAYOUT) $(STA))

$(VIEWS_DIR)/$(TOP)_func.sdc: LAYOUT_ENV += VIEW_MODE=func VIEWS_DIR=$(VIEWS_DIR)
$(VIEWS_DIR)/$(TOP)_shift.sdc: LAYOUT_ENV += VIEW_MODE=shift VIEWS_DIR=$(VIEWS_DIR)

# check_sdc,SDC,LOG
define check_sdc
	@CHECK_SDC=$(1) NETLIST=$(VIEWS_DIR)/$(TOP).v LIBS="$(LIBS_SLOW)" \
	  $(STA) -no_splash -exit scripts/check_sdc.tcl > $(2) 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)' $(2); \
	  if [ $$status != 0 ] || grep -qiE '^(warning|error)' $(2) || ! grep -q '^PASS' $(2); then \
	    tail -5 $(2); echo "$(1) does not read alone"; exit 1; \
	  fi
endef

$(VIEW_SDCS): $(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_DIR)/sdc.sha256 $(VIEWS_DIR)/$(TOP).v
	$(call layout_stage,views_sdc_$*,flow/views_sdc.tcl)
	$(call check_sdc,$@,$(LAYOUT_DIR)/views_sdc_$*_check.log)

# The bad case sources the sign-off helper and sets its budgets through a variable.
BAD_VIEW_SDC := tests/cases/views_sourced.sdc

test-check-sdc: $(VIEWS_DIR)/$(TOP).v
	@CHECK_SDC=$(BAD_VIEW_SDC) NETLIST=$(VIEWS_DIR)/$(TOP).v LIBS="$(LIBS_SLOW)" \
	  $(STA) -no_splash -exit scripts/check_sdc.tcl > $(VIEWS_DIR)/bad_sdc.log 2>&1; \
	if [ $$? = 1 ] && grep -q "^FAIL .*:3: 'source' is not a plain constraint" $(VIEWS_DIR)/bad_sdc.log \
	    && grep -q "^FAIL .*: a variable is left in the line" $(VIEWS_DIR)/bad_sdc.log; then \
	  echo "rejected as it must be: $(BAD_VIEW_SDC)"; \
	else \
	  cat $(VIEWS_DIR)/bad_sdc.log; echo "not rejected for its sourced helper: $(BAD_VIEW_SDC)"; exit 1; \
	fi

# pins of the abstract and the routed DEF against the pin table of the integration notes
PINS_DIR := $(BUILD)/pins
CHECK_PINS = $(PYTHON) scripts/check_pins.py --notes doc/integration.rst

check-pins: $(VIEWS_DIR)/$(TOP).lef $(FINAL_DEF)
	$(CHECK_PINS) --lef $(VIEWS_DIR)/$(TOP).lef --def $(FINAL_DEF)

# Each bad case must be rejected for its own fault and nothing else: the swapped pair on the
# west edge, and the TopMetal2 obstruction. Any other exit, a crash included, fails the test.
test-check-pins:
	@mkdir -p $(PINS_DIR)
	@$(CHECK_PINS) --def tests/cases/pins_swapped.def > $(PINS_DIR)/swapped.log 2>&1; \
	if [ $$? = 1 ] && [ "$$(grep -c '^FAIL' $(PINS_DIR)/swapped.log)" = 2 ] \
	    && grep -q '^FAIL def west: position 15 is smp_x1\[0\], the notes give smp_x0\[0\]' $(PINS_DIR)/swapped.log \
	    && grep -q '^FAIL def west: position 29 is smp_x0\[0\], the notes give smp_x1\[0\]' $(PINS_DIR)/swapped.log; then \
	  echo "rejected as it must be: tests/cases/pins_swapped.def"; \
	else \
	  cat $(PINS_DIR)/swapped.log; echo "not rejected for its swapped pins: tests/cases/pins_swapped.def"; exit 1; \
	fi
	@$(CHECK_PINS) --lef tests/cases/pins_topmetal2.lef > $(PINS_DIR)/topmetal2.log 2>&1; \
	if [ $$? = 1 ] && [ "$$(grep -c '^FAIL' $(PINS_DIR)/topmetal2.log)" = 1 ] \
	    && grep -q '^FAIL lef: TopMetal2 is obstructed' $(PINS_DIR)/topmetal2.log; then \
	  echo "rejected as it must be: tests/cases/pins_topmetal2.lef"; \
	else \
	  cat $(PINS_DIR)/topmetal2.log; echo "not rejected for its TopMetal2 obstruction: tests/cases/pins_topmetal2.lef"; exit 1; \
	fi
	@$(CHECK_PINS) --lef tests/cases/pins_missing.lef > $(PINS_DIR)/missing.log 2>&1; \
	if [ $$? = 1 ] && grep -q '^FAIL cannot check: .*pins_missing.lef' $(PINS_DIR)/missing.log; then \
	  echo "rejected as it must be: a missing abstract"; \
	else \
	  cat $(PINS_DIR)/missing.log; echo "a missing abstract was not a failure"; exit 1; \
	fi

# Port timing of each timing view against sign-off's port slack, from a sign-off run of the
# same routed DEF. The view's slack may lie up to 12% of the clock's mean insertion delay
# below sign-off's and 1.5% above it (doc/integration.rst, section Views).
SIGNOFF_RUN := $(BUILD)/signoff/$(TOP)
LIBERTY_DIR := $(BUILD)/liberty
LIBERTY_ENV = ROUTED_DEF=$(FINAL_DEF) ROUTED_SHA256=$$(sha256sum $(FINAL_DEF) | cut -d' ' -f1) SIGNOFF_RUN=$(SIGNOFF_RUN) \
	BELOW_SHARE=0.12 ABOVE_SHARE=0.015 VIEW_NETLIST=$(VIEWS_DIR)/$(TOP).v WORK_DIR=$(LIBERTY_DIR)
CHECK_LIBERTY = $(STA) -no_splash -exit scripts/check_liberty.tcl

check-liberty: $(VIEW_LIBS) $(VIEWS_DIR)/$(TOP).v $(FINAL_DEF)
	@mkdir -p $(LIBERTY_DIR)
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  case $$corner in slow) cells=$(CELL_LIB_SLOW) ;; fast) cells=$(CELL_LIB_FAST) ;; esac; \
	  CORNER=$$corner VIEW_LIB=$(VIEWS_DIR)/$(TOP)_$$corner.lib CELL_LIBS=$$cells $(LIBERTY_ENV) $(CHECK_LIBERTY) \
	    > $(LIBERTY_DIR)/$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|SKIP|Error)' $(LIBERTY_DIR)/$$corner.log; \
	  grep -q '^PASS' $(LIBERTY_DIR)/$$corner.log || status=1; \
	done; \
	exit $$status

# The bad case is the slow view with the clock-to-output arc of res_valid, early and late,
# made 0.3 ns faster (tests/cases/faster_arc.py). It must fail setup, where the view hides
# 0.3 ns of the output budget from the chip, and hold, where it now asks for too much.
test-check-liberty: $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_DIR)/$(TOP).v $(FINAL_DEF)
	@mkdir -p $(LIBERTY_DIR)
	@$(PYTHON) tests/cases/faster_arc.py $(VIEWS_DIR)/$(TOP)_slow.lib $(LIBERTY_DIR)/faster_res_valid.lib res_valid 0.3
	@CORNER=slow VIEW_LIB=$(LIBERTY_DIR)/faster_res_valid.lib CELL_LIBS=$(CELL_LIB_SLOW) $(LIBERTY_ENV) $(CHECK_LIBERTY) \
	  > $(LIBERTY_DIR)/bad.log 2>&1; \
	if [ $$? = 1 ] && [ "$$(grep -c '^FAIL' $(LIBERTY_DIR)/bad.log)" = 2 ] \
	    && grep -q '^FAIL res_valid setup: the view gives' $(LIBERTY_DIR)/bad.log \
	    && grep -q '^FAIL res_valid hold: the view gives' $(LIBERTY_DIR)/bad.log; then \
	  echo "rejected as it must be: the slow view with a faster res_valid"; \
	else \
	  cat $(LIBERTY_DIR)/bad.log; echo "not rejected for its faster res_valid arc"; exit 1; \
	fi
	@CORNER=slow VIEW_LIB=$(VIEWS_DIR)/$(TOP)_slow.lib CELL_LIBS=$(CELL_LIB_SLOW) $(LIBERTY_ENV) \
	  SIGNOFF_RUN=$(LIBERTY_DIR)/no_run $(CHECK_LIBERTY) > $(LIBERTY_DIR)/no_run.log 2>&1; \
	if [ $$? = 1 ] && grep -q 'no_run/report.json' $(LIBERTY_DIR)/no_run.log; then \
	  echo "rejected as it must be: a missing sign-off run"; \
	else \
	  cat $(LIBERTY_DIR)/no_run.log; echo "a missing sign-off run was not a failure"; exit 1; \
	fi

# Clock insertion delay, skew and edge at every register, clock gate and SRAM clock pin, from
# the routed DEF and SPEF with the functional constraints, one corner a session. It fails if the
# clk_core register skew at slow passes its aim or an edge at typical passes 150 ps
# (specification, section Compact derivative). The report names the commit and the routed DEF
# that it measured.
CLOCK_DIR := $(BUILD)/clock
CLOCK_REPORT := $(CLOCK_DIR)/clock_report.txt
CLOCK_CORNERS := slow typ fast
CLOCK_LIMITS := CLOCK_SKEW_AIM=0.30 CLOCK_EDGE_LIMIT=0.150

# clock_corner,CORNER,LIMITS,TEXT,LOG
define clock_corner
CLOCK_CORNER=$(1) CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(LAYOUT_DIR)/$(TOP)_final_$(1).spef \
  CLOCK_TEXT=$(3) $(2) LIBS_TYP="$(LIBS_TYP)" $(LAYOUT_ENV) $(LAYOUT) scripts/clock_report.tcl > $(4) 2>&1
endef

clock-report: $(FINAL_DEF)
	@mkdir -p $(CLOCK_DIR)
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  echo "clock report: $$corner corner, log in $(CLOCK_DIR)/$$corner.log"; \
	  $(call clock_corner,$$corner,$(CLOCK_LIMITS),$(CLOCK_DIR)/$$corner.txt,$(CLOCK_DIR)/$$corner.log) || status=1; \
	  grep -E '^(PASS|FAIL)' $(CLOCK_DIR)/$$corner.log; \
	  test -s $(CLOCK_DIR)/$$corner.txt || { tail -20 $(CLOCK_DIR)/$$corner.log; status=1; }; \
	done; \
	{ echo "Clock insertion delay, skew and edge of $(TOP)"; \
	  echo "commit $$(git describe --always --dirty), $(FINAL_DEF) sha256 $$(sha256sum $(FINAL_DEF) | cut -d' ' -f1)"; \
	  echo "Arrival at each sink's clock pin after the rising edge at the clock port, in ns, with the functional"; \
	  echo "constraints (sg13g2_buf_4 driving the port, derates 0.95 and 1.05). min, mean, max and skew use the"; \
	  echo "arrival midway between early and late; early_min and late_max are the derated extremes, edge_max the"; \
	  echo "slowest rising edge. Clock gates count apart from the registers, and the SRAM rows count the A_CLK"; \
	  echo "and B_CLK pins of the ten macros."; \
	  for corner in $(CLOCK_CORNERS); do echo; echo "$$corner corner, parasitics $(LAYOUT_DIR)/$(TOP)_final_$$corner.spef"; \
	    cat $(CLOCK_DIR)/$$corner.txt; grep -E '^(PASS|FAIL)' $(CLOCK_DIR)/$$corner.log; done; } > $(CLOCK_REPORT); \
	cat $(CLOCK_REPORT); \
	exit $$status

# The bad case is the typical corner with a 20 ps edge limit, which every clock pin must break.
test-clock-report: $(FINAL_DEF)
	@mkdir -p $(CLOCK_DIR)
	@$(call clock_corner,typ,CLOCK_SKEW_AIM=0.30 CLOCK_EDGE_LIMIT=0.020,$(CLOCK_DIR)/bad.txt,$(CLOCK_DIR)/bad.log); \
	if [ $$? = 1 ] && grep -q '^FAIL clk_core clock gate clock pins ([0-9]*): edge 0\.[0-9]* ns at typical, limit 0\.020 ns' $(CLOCK_DIR)/bad.log \
	    && grep -q '^FAIL clk_core register clock pins: edge' $(CLOCK_DIR)/bad.log; then \
	  echo "rejected as it must be: the typical corner with a 20 ps edge limit"; \
	else \
	  tail -5 $(CLOCK_DIR)/bad.log; echo "a 20 ps edge limit was not a failure"; exit 1; \
	fi

# Reset assertion through the registers' clear arcs at slow (specification, section Speed
# grade): the result ports within their output budget and the SRAM enables, write address and
# data before the next edge, in the cycle after the core reset acts. It runs once with the
# kit's cell library, which the layout reads, and once with the flow platform's copy, which
# sign-off reads (DR-59), each in a session of its own, on the layout's own extraction.
# RESET_DEF and RESET_SPEF may name another layout, such as release 2.0's.
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_CELL_LIB_SLOW := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
RESET_DIR := $(BUILD)/reset_assertion
RESET_DEF := $(FINAL_DEF)
RESET_SPEF := $(LAYOUT_DIR)/$(TOP)_final_slow.spef
RESET_LIBRARIES := kit signoff
# the core reset tree's latency aim at slow, from the synchronizer's clock pin (specification)
RESET_LATENCY_AIM := 3.0

# reset_assertion,LIBRARY,LIBS
define reset_assertion
RESET_LIBRARY=$(1) RESET_LIBS="$(2)" RESET_LATENCY_AIM=$(RESET_LATENCY_AIM) RESET_OUT=$(RESET_DIR)/$(1).rpt RESET_DEF=$(RESET_DEF) \
  RESET_SPEF=$(RESET_SPEF) SDC=$(SDC) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
  THREADS=$(THREADS) $(OPENROAD) -threads $(THREADS) -no_splash -exit scripts/check_reset_assertion.tcl > $(RESET_DIR)/$(1).log 2>&1
endef

check-reset-assertion: $(RESET_DEF)
	@mkdir -p $(RESET_DIR)
	@status=0; \
	for library in $(RESET_LIBRARIES); do \
	  case $$library in \
	    kit) libs="$(LIBS_SLOW)" ;; \
	    signoff) libs="$(SIGNOFF_CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)" ;; \
	  esac; \
	  echo "reset assertion: $(RESET_DEF), $$library library, report in $(RESET_DIR)/$$library.rpt"; \
	  rm -f $(RESET_DIR)/$$library.rpt; \
	  $(call reset_assertion,$$library,$$libs) || status=1; \
	  grep -E '^(PASS|FAIL)' $(RESET_DIR)/$$library.log || { tail -5 $(RESET_DIR)/$$library.log; status=1; }; \
	  test -s $(RESET_DIR)/$$library.rpt || status=1; \
	done; \
	exit $$status

.PHONY: check-reset-assertion

# The final layout's timing with the kit's cell library, which the layout stages read, where
# sign-off reads the flow platform's (specification, section Speed grade, Cell libraries):
# setup and recovery at slow, hold and removal at slow and fast, on the layout's own extraction
# and with the SDC as written, one corner a session. FINAL_TIMING_DEF may name another layout.
FINAL_TIMING_DIR := $(BUILD)/final_timing
FINAL_TIMING_DEF := $(FINAL_DEF)
FINAL_TIMING_SPEF = $(dir $(FINAL_TIMING_DEF))$(TOP)_final_$(1).spef

# final_timing,CORNER
define final_timing
FINAL_CORNER=$(1) FINAL_DEF=$(FINAL_TIMING_DEF) FINAL_SPEF=$(call FINAL_TIMING_SPEF,$(1)) \
  FINAL_OUT=$(FINAL_TIMING_DIR)/$(1).txt SDC=$(SDC) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
  MACRO_LEFS="$(MACRO_LEFS)" LIBS_SLOW="$(LIBS_SLOW)" LIBS_FAST="$(LIBS_FAST)" THREADS=$(THREADS) \
  $(OPENROAD) -threads $(THREADS) -no_splash -exit scripts/final_timing.tcl > $(FINAL_TIMING_DIR)/$(1).log 2>&1
endef

final-timing: $(FINAL_TIMING_DEF)
	@mkdir -p $(FINAL_TIMING_DIR)
	@status=0; \
	for corner in slow fast; do \
	  echo "final timing, kit library: $(FINAL_TIMING_DEF), $$corner corner, log in $(FINAL_TIMING_DIR)/$$corner.log"; \
	  rm -f $(FINAL_TIMING_DIR)/$$corner.txt; \
	  if [ $$corner = slow ]; then $(call final_timing,slow) || status=1; else $(call final_timing,fast) || status=1; fi; \
	  grep -E '^(PASS|FAIL)' $(FINAL_TIMING_DIR)/$$corner.log || { tail -5 $(FINAL_TIMING_DIR)/$$corner.log; status=1; }; \
	  test -s $(FINAL_TIMING_DIR)/$$corner.txt || status=1; \
	done; \
	exit $$status

.PHONY: final-timing

# Timing of the final layout at a trial clk_core period (make period-trial TRIAL_PERIOD=10).
# It changes no file of the layout or the constraints: the script times a copy of the SDC
# with the func period replaced, on sign-off's extraction, the slow corner for setup and
# recovery and the fast one for hold and removal, each in a session of its own.
TRIAL_PERIOD := 10
TRIAL_FROM := $(firstword $(PERIODS))
PERIOD_TRIAL_DIR = $(BUILD)/period_trial/$(TRIAL_PERIOD)
PERIOD_TRIAL_LIBS_SLOW = $(LIBS_SLOW)
PERIOD_TRIAL_LIBS_FAST = $(LIBS_FAST)
PERIOD_TRIAL_SPEF_SLOW = $(SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef
PERIOD_TRIAL_SPEF_FAST = $(SIGNOFF_RUN)/parasitics/fast_1p32V_m40C.spef

# period_trial_corner,CORNER,LIBS,SPEF,SDC,DIR
define period_trial_corner
TRIAL_PERIOD=$(TRIAL_PERIOD) TRIAL_FROM=$(TRIAL_FROM) TRIAL_CORNER=$(1) TRIAL_LIBS="$(2)" TRIAL_SPEF=$(3) SDC=$(4) TRIAL_DIR=$(5)/$(1) \
  TRIAL_DEF=$(FINAL_DEF) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" THREADS=$(THREADS) \
  $(OPENROAD) -threads $(THREADS) -no_splash -exit scripts/period_trial.tcl > $(5)/$(1).log 2>&1
endef

# The layout is an input here, never a target, so the trial cannot start a layout run.
period-trial:
	@for file in $(FINAL_DEF) $(PERIOD_TRIAL_SPEF_SLOW) $(PERIOD_TRIAL_SPEF_FAST); do \
	  test -f $$file || { echo "period trial: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(PERIOD_TRIAL_DIR)
	@status=0; \
	for corner in slow fast; do \
	  case $$corner in \
	    slow) libs="$(PERIOD_TRIAL_LIBS_SLOW)"; spef=$(PERIOD_TRIAL_SPEF_SLOW) ;; \
	    fast) libs="$(PERIOD_TRIAL_LIBS_FAST)"; spef=$(PERIOD_TRIAL_SPEF_FAST) ;; \
	  esac; \
	  echo "period trial: clk_core $(TRIAL_PERIOD) ns, $$corner corner, log in $(PERIOD_TRIAL_DIR)/$$corner.log"; \
	  rm -f $(PERIOD_TRIAL_DIR)/$$corner/summary.txt; \
	  $(call period_trial_corner,$$corner,$$libs,$$spef,$(SDC),$(PERIOD_TRIAL_DIR)) || \
	    { tail -5 $(PERIOD_TRIAL_DIR)/$$corner.log; status=1; }; \
	  test -s $(PERIOD_TRIAL_DIR)/$$corner/summary.txt || status=1; \
	done; \
	for corner in slow fast; do \
	  echo; sed '/by unit of the endpoint/,$$d' $(PERIOD_TRIAL_DIR)/$$corner/summary.txt 2>/dev/null; \
	done; \
	echo; echo "full reports in $(PERIOD_TRIAL_DIR)/slow and $(PERIOD_TRIAL_DIR)/fast"; \
	exit $$status

# The bad case writes the func period as 10, not as design.json's period. The trial must stop
# on it rather than time a copy at the wrong period.
PERIOD_TRIAL_BAD_SDC := tests/cases/core_period_unmatched.sdc
PERIOD_TRIAL_BAD_DIR = $(BUILD)/period_trial/bad

test-period-trial:
	@mkdir -p $(PERIOD_TRIAL_BAD_DIR)
	@$(call period_trial_corner,slow,$(PERIOD_TRIAL_LIBS_SLOW),$(PERIOD_TRIAL_SPEF_SLOW),$(PERIOD_TRIAL_BAD_SDC),$(PERIOD_TRIAL_BAD_DIR)); \
	if [ $$? = 1 ] && grep -q "^FAIL $(PERIOD_TRIAL_BAD_SDC): found 0 lines 'set core_period $(TRIAL_FROM)'" $(PERIOD_TRIAL_BAD_DIR)/slow.log; then \
	  echo "rejected as it must be: $(PERIOD_TRIAL_BAD_SDC)"; \
	else \
	  tail -5 $(PERIOD_TRIAL_BAD_DIR)/slow.log; echo "not rejected for its period line: $(PERIOD_TRIAL_BAD_SDC)"; exit 1; \
	fi

.PHONY: period-trial test-period-trial

# layout picture, drawn by OpenROAD's viewer without a display
OPENROAD ?= openroad

picture: $(LAYOUT_DIR)/final.png

$(LAYOUT_DIR)/final.png: $(FINAL_DEF) flow/picture.tcl
	@echo "picture: flow/picture.tcl, log in $(LAYOUT_DIR)/picture.log"
	@$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(THREADS) -no_splash -exit \
	  flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }

# congestion map of the clock tree stage's global route, for judging a floorplan
picture-congestion: $(LAYOUT_DIR)/cts_congestion.png

$(LAYOUT_DIR)/cts_congestion.png: $(LAYOUT_DIR)/cts.def flow/picture_congestion.tcl
	@$(LAYOUT_ENV) PICTURE_STAGE=cts QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(THREADS) -no_splash -exit \
	  flow/picture_congestion.tcl > $(LAYOUT_DIR)/picture_congestion.log 2>&1 || \
	  { tail -20 $(LAYOUT_DIR)/picture_congestion.log; exit 1; }

# the placed block, for judging a floorplan before the tree and routing
picture-placed: $(LAYOUT_DIR)/placed.png

$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/placed.def flow/picture.tcl
	@$(LAYOUT_ENV) PICTURE_STAGE=placed QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(THREADS) -no_splash -exit \
	  flow/picture.tcl > $(LAYOUT_DIR)/picture_placed.log 2>&1 || { tail -20 $(LAYOUT_DIR)/picture_placed.log; exit 1; }

# feed points of the drop analysis, from the routed TopMetal1 straps
SIGNOFF_INPUTS = $(NETLIST) $(FINAL_DEF) $(FINAL_GDS) signoff/power_sources.toml views

signoff/power_sources.toml: $(FINAL_DEF) scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py $(FINAL_DEF) $@

# Sign-off: the sign-off command with the release bars, compared with the record in
# runs/signoff.csv, then the project's own checks on the same build. Every step runs, and the
# target fails if any of them failed.
OWN_SIGNOFF_CHECKS := check-macros check-scan check-xprop check-em census hold-census check-pins \
	check-liberty test-check-liberty test-check-sdc clock-report test-clock-report check-reset-assertion final-timing netlist-latency \
	power-breakdown test-power-breakdown equiv-final test-equiv-final

release-checks: $(SIGNOFF_INPUTS)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --release --out $(SIGNOFF_RUN) || status=1; \
	for step in $(OWN_SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$step SCAN_NETLIST=$(FINAL_NETLIST) XPROP_FINAL=$(FINAL_NETLIST) \
	    || { echo "FAIL $$step"; status=1; }; \
	done; \
	exit $$status

# the release, then sign-off's power and drop during the memory self-test
signoff: $(SIGNOFF_INPUTS)
	@status=0; \
	$(MAKE) --no-print-directory release-checks || status=1; \
	$(MAKE) --no-print-directory selftest-power || status=1; \
	exit $$status

# Power and drop during the self-test: the same configuration with the self-test's
# read-and-write elements as the window of the workload run, power and drop alone, then the
# current density check on its currents.
SELFTEST_CONFIG := signoff/$(TOP)_selftest.toml
SELFTEST_RUN := $(BUILD)/signoff/selftest

selftest-power: $(SIGNOFF_INPUTS)
	signoff run $(SELFTEST_CONFIG) --only power,ir -j $(THREADS) --out $(SELFTEST_RUN)
	@$(MAKE) --no-print-directory check-em EM_IR_DIR=$(SELFTEST_RUN)/ir EM_DIR=$(BUILD)/em_selftest

.PHONY: selftest-power

# Equivalence of the final netlist with the RTL, in two proofs: the placed netlist against the
# RTL (target equiv), then the final netlist against the placed one. Both compare in the same
# one-way mode with the same held inputs, so together they give every power-up of the final
# netlist a power-up of the RTL that acts alike. The direct proof of the final netlist against
# the RTL ended undecided at its budget in release run 34, on the multipliers' cones, whose
# structure the routed repair changes; the placed netlist still has synthesis's structure.
EQUIV_FINAL_DIR := $(BUILD)/equiv_final

equiv-final: $(EQUIV_DIR)/passed $(FINAL_NETLIST)
	@mkdir -p $(EQUIV_FINAL_DIR)
	@echo "equivalence: $(FINAL_NETLIST) against $(EQUIV_NETLIST), log in $(EQUIV_FINAL_DIR)/equiv.log"
	@$(MAKE) --no-print-directory equiv-gates EQUIV_GATES_DIR=$(EQUIV_FINAL_DIR) \
	  EQUIV_CANDIDATE=$(FINAL_NETLIST) EQUIV_GOLDEN=$(EQUIV_NETLIST)

# one proof of a gate netlist against another, which passes on a proof alone
equiv-gates:
	@mkdir -p $(EQUIV_GATES_DIR)
	@$(EQUIV_GATES) > $(EQUIV_GATES_DIR)/equiv.log 2>&1; \
	if grep -q '$(EQUIV_PROVED)' $(EQUIV_GATES_DIR)/equiv.log; then \
	  tail -2 $(EQUIV_GATES_DIR)/equiv.log; \
	else \
	  tail -20 $(EQUIV_GATES_DIR)/equiv.log; echo "FAIL $(EQUIV_CANDIDATE) is not proved equal to $(EQUIV_GOLDEN)"; exit 1; \
	fi

# The bad case is the final netlist with the first NAND2 outside the spares made a NOR2
# (tests/cases/swap_cell.py). The proof against the placed netlist must fail, and the checker
# must name the swapped cell among its suspects. In run 35 it found the difference at the
# write data of an SRAM but no trace that reaches it from a power-up, an undecided answer,
# which fails the check as every answer but a proof does.
test-equiv-final: $(EQUIV_DIR)/passed $(FINAL_NETLIST)
	@mkdir -p $(EQUIV_FINAL_DIR)/bad
	@$(PYTHON) tests/cases/swap_cell.py $(FINAL_NETLIST) $(EQUIV_FINAL_DIR)/bad/final_nor2.v sg13g2_nand2_1 sg13g2_nor2_1 \
	  > $(EQUIV_FINAL_DIR)/bad/swapped.txt
	@name=$$(sed -n 's/^swap_cell.py: \(.*\) is now .*/\1/p' $(EQUIV_FINAL_DIR)/bad/swapped.txt); \
	$(MAKE) --no-print-directory equiv-gates EQUIV_GATES_DIR=$(EQUIV_FINAL_DIR)/bad \
	  EQUIV_CANDIDATE=$(EQUIV_FINAL_DIR)/bad/final_nor2.v EQUIV_GOLDEN=$(EQUIV_NETLIST) > $(EQUIV_FINAL_DIR)/bad.log 2>&1; \
	if [ $$? != 0 ] && [ -n "$$name" ] && ! grep -q '$(EQUIV_PROVED)' $(EQUIV_FINAL_DIR)/bad/equiv.log \
	    && grep -qF "$(call equiv_suspect,$$name,sg13g2_nor2_1)" $(EQUIV_FINAL_DIR)/bad/equiv.log; then \
	  echo "rejected as it must be: the final netlist with $$name made a NOR2"; \
	else \
	  tail -5 $(EQUIV_FINAL_DIR)/bad.log; echo "not rejected for its NOR2 $$name: $(EQUIV_FINAL_DIR)/bad/final_nor2.v"; exit 1; \
	fi

# The bench must fail on the input stage of releases 1.0 to 1.2, whose restarts set the
# illegal-repeat bit.
RESTART_BAD := tests/cases/restart_sets_illegal_repeat.patch
RESTART_DIR := $(BUILD)/restart_bad
RESTART_BAD_ERROR := ^ERROR .*: STATUS illegal-repeat bit is 1 after a restart 3 cycles after a plain sample, expected 0$$

test-bench-restart:
	@rm -rf $(RESTART_DIR) && mkdir -p $(RESTART_DIR) && cp -r rtl $(RESTART_DIR)/
	@patch -s -d $(RESTART_DIR) -p1 < $(RESTART_BAD) || { echo "$(RESTART_BAD) no longer applies"; exit 1; }
	@$(MAKE) --no-print-directory sim TEST=restart RTL_UNLISTED= RTL="$(addprefix $(RESTART_DIR)/,$(RTL))" \
	  > $(RESTART_DIR)/restart.log 2>&1; \
	if tail -1 $(RESTART_DIR)/restart.log | grep -q '^BENCH FAIL' && grep -q '$(RESTART_BAD_ERROR)' $(RESTART_DIR)/restart.log; then \
	  echo "rejected as it must be: $(RESTART_BAD)"; \
	else \
	  tail -5 $(RESTART_DIR)/restart.log; echo "not rejected for its illegal-repeat bit: $(RESTART_BAD)"; exit 1; \
	fi

# The bench must fail on 3.2's self-test handshake (tests/cases/mbist_answered_request.patch),
# whose core reset clears the acknowledge and the request's synchronizer while the ring's request
# is up, so that the core runs the answered test again: COMMIT written once MBIST reads done must
# read failed after the resets at G1 + 0 to G1 + 6 of the core_reset run, seven trials.
MBIST_END_BAD := tests/cases/mbist_answered_request.patch
MBIST_END_DIR := $(BUILD)/mbist_end_bad
MBIST_END_ERROR := ^ERROR .*: core reset [0-6] core periods from G1, .*: COMMIT written once MBIST read done reads 0004, expected done \(0002\)$$
MBIST_END_TRIALS := 7

test-bench-mbist-end:
	@rm -rf $(MBIST_END_DIR) && mkdir -p $(MBIST_END_DIR) && cp -r rtl $(MBIST_END_DIR)/
	@patch -s -d $(MBIST_END_DIR) -p1 < $(MBIST_END_BAD) || { echo "$(MBIST_END_BAD) no longer applies"; exit 1; }
	@$(MAKE) --no-print-directory sim TEST="core_reset +power_up=ring_late" RTL_UNLISTED= \
	  RTL="$(addprefix $(MBIST_END_DIR)/,$(RTL))" > $(MBIST_END_DIR)/core_reset.log 2>&1; \
	found=$$(grep -cE '$(MBIST_END_ERROR)' $(MBIST_END_DIR)/core_reset.log); \
	if tail -1 $(MBIST_END_DIR)/core_reset.log | grep -q '^BENCH FAIL' && [ "$$found" = $(MBIST_END_TRIALS) ]; then \
	  echo "rejected as it must be: $(MBIST_END_BAD), COMMIT failed after $$found resets"; \
	else \
	  tail -5 $(MBIST_END_DIR)/core_reset.log; \
	  echo "not rejected for its failed COMMITs ($$found of $(MBIST_END_TRIALS)): $(MBIST_END_BAD)"; exit 1; \
	fi

.PHONY: test-bench-mbist-end

# After a deliberate change of the figures, the sign-off command writes the rows of
# runs/signoff.csv in place of comparing them, and the file is then committed.
record: $(SIGNOFF_INPUTS)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record --out $(SIGNOFF_RUN)

.PHONY: release-checks record equiv-final equiv-gates test-equiv-final test-bench-restart

# Power of the final layout by class and unit, from the sign-off run's power of each instance
# and its activity. It runs in OpenROAD, whose timer takes the activity of single pins that the
# registers' clock-pin share needs.
POWER_DIR := $(BUILD)/power
POWER_BREAKDOWN = $(LAYOUT_ENV) LIBS_TYP="$(LIBS_TYP)" BREAKDOWN_DEF=$(FINAL_DEF) \
	$(OPENROAD) -threads $(THREADS) -no_splash -exit scripts/power_breakdown.tcl

power-breakdown: $(FINAL_DEF)
	@mkdir -p $(POWER_DIR)
	@echo "power breakdown: $(SIGNOFF_RUN), log in $(POWER_DIR)/breakdown.log"
	@SIGNOFF_RUN=$(SIGNOFF_RUN) BREAKDOWN_REPORT=$(POWER_DIR)/breakdown.txt $(POWER_BREAKDOWN) \
	  > $(POWER_DIR)/breakdown.log 2>&1 || { rm -f $(POWER_DIR)/breakdown.txt; tail -5 $(POWER_DIR)/breakdown.log; exit 1; }
	@cat $(POWER_DIR)/breakdown.txt

# Power at placement, before routing (specification, section Speed grade, Power): the layout
# after the clock-tree stage with the placement's wire estimate, the workload activity that a
# sign-off run recorded, and sign-off's typical cell library. PLACED_ACTIVITY may name the
# activity of another run of the same RTL.
SIGNOFF_CELL_LIB_TYP := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
PLACED_DEF := $(LAYOUT_DIR)/cts.def
PLACED_ACTIVITY := $(SIGNOFF_RUN)/activity/activity.tcl
PLACED_REPORT := $(POWER_DIR)/placed.txt

power-placed: $(PLACED_DEF)
	@mkdir -p $(dir $(PLACED_REPORT))
	@echo "power at placement: $(PLACED_DEF), activity $(PLACED_ACTIVITY), log in $(POWER_DIR)/placed.log"
	@PLACED_DEF=$(PLACED_DEF) PLACED_ACTIVITY=$(PLACED_ACTIVITY) PLACED_REPORT=$(PLACED_REPORT) \
	  PLACED_LIBS="$(SIGNOFF_CELL_LIB_TYP) $(MACRO_LIBS_TYP)" SDC=$(SDC) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	  MACRO_LEFS="$(MACRO_LEFS)" THREADS=$(THREADS) $(OPENROAD) -threads $(THREADS) -no_splash -exit \
	  scripts/power_placed.tcl > $(POWER_DIR)/placed.log 2>&1 || { rm -f $(PLACED_REPORT); tail -5 $(POWER_DIR)/placed.log; exit 1; }
	@grep -q '^total' $(PLACED_REPORT) || { echo "no total in $(PLACED_REPORT)"; exit 1; }

.PHONY: power-placed

# The bad case is a sign-off run folder without a power table, which must fail.
test-power-breakdown:
	@mkdir -p $(POWER_DIR)/no_table/power
	@SIGNOFF_RUN=$(POWER_DIR)/no_table $(POWER_BREAKDOWN) > $(POWER_DIR)/no_table.log 2>&1; \
	if [ $$? = 1 ] && grep -q '^FAIL cannot read .*no_table/power/instances.tsv' $(POWER_DIR)/no_table.log; then \
	  echo "rejected as it must be: a sign-off run without a power table"; \
	else \
	  cat $(POWER_DIR)/no_table.log; echo "a missing power table was not a failure"; exit 1; \
	fi

.PHONY: power-breakdown test-power-breakdown

# The bench must fail on the result stage of release 1.0, which sends no result for a disabled
# well.
NO_CALL_BAD := tests/cases/result_without_no_call.patch
NO_CALL_DIR := $(BUILD)/no_call

test-bench-no-call:
	@rm -rf $(NO_CALL_DIR) && mkdir -p $(NO_CALL_DIR) && cp -r rtl $(NO_CALL_DIR)/
	@patch -s -d $(NO_CALL_DIR) -p1 < $(NO_CALL_BAD) || { echo "$(NO_CALL_BAD) no longer applies"; exit 1; }
	@$(MAKE) --no-print-directory sim TEST=workload RTL_UNLISTED= RTL="$(addprefix $(NO_CALL_DIR)/,$(RTL))" \
	  > $(NO_CALL_DIR)/workload.log 2>&1; \
	if tail -1 $(NO_CALL_DIR)/workload.log | grep -q '^BENCH FAIL' && \
	    grep -q '^ERROR .*, disabled (expected state 7, no call)$$' $(NO_CALL_DIR)/workload.log; then \
	  echo "rejected as it must be: $(NO_CALL_BAD)"; \
	else \
	  tail -5 $(NO_CALL_DIR)/workload.log; echo "not rejected for its missing state-7 results: $(NO_CALL_BAD)"; exit 1; \
	fi

.PHONY: record test-bench-no-call

# The bench must reject each of these changes to a copy of the RTL in the run named, with the
# error given: PATCH:RUN:ERROR, the error's spaces written as ~. The self-test's fail bit of one
# macro dropped, its first failure recorded one read late, and mutant 92 of sign-off's control
# draw (the core's acknowledge follows the synchronized request before the copy ends), which
# the bench at 8.333 ns catches with a core reset inside the copy (DR-72).
BENCH_BAD_DIR := $(BUILD)/bench_bad
BENCH_BAD_CASES := \
	mbist_fail_bit_dropped:ring:self-test~with~fault~set~1:~MBIST_FIRST~reads \
	mbist_first_failure_late:ring:self-test~with~fault~set~1:~MBIST_ADDRESS~reads \
	acknowledge_with_request:core_reset:COMMIT~0004,~STATUS~0000,~expected~done~and~configured

# The ring's completed bit taken as always set was a bad case while a core reset after the
# test's end could start the test again and clear the bit before the ring's copy. Since the
# acknowledge outlives a core reset, no sequence leads to a copy with the bit clear, and the
# change acts as the RTL does. It runs as PATCH:RUN and must pass, so that a bench or RTL change
# that makes the bit matter again shows here.
BENCH_EQUIVALENT_CASES := mbist_completed_ignored:core_reset

test-bench-cases:
	@rm -rf $(BENCH_BAD_DIR) && mkdir -p $(BENCH_BAD_DIR)
	@status=0; \
	for case in $(BENCH_BAD_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; run=$${rest%%:*}; error=$$(echo "$${rest#*:}" | tr '~' ' '); \
	  dir=$(BENCH_BAD_DIR)/$$name; mkdir -p $$dir && cp -r rtl $$dir/; \
	  if ! patch -s -d $$dir -p1 < tests/cases/$$name.patch; then \
	    echo "FAIL tests/cases/$$name.patch no longer applies"; status=1; continue; \
	  fi; \
	  $(MAKE) --no-print-directory sim TEST=$$run RTL_UNLISTED= RTL="$(addprefix $$dir/,$(RTL))" > $$dir/$$run.log 2>&1; \
	  if tail -1 $$dir/$$run.log | grep -q '^BENCH FAIL' && grep -q "^ERROR .*$$error" $$dir/$$run.log; then \
	    echo "rejected as it must be: tests/cases/$$name.patch, run $$run, $$(grep -c '^ERROR' $$dir/$$run.log) errors"; \
	  else \
	    tail -3 $$dir/$$run.log; echo "FAIL not rejected by run $$run: tests/cases/$$name.patch"; status=1; \
	  fi; \
	done; \
	for case in $(BENCH_EQUIVALENT_CASES); do \
	  name=$${case%%:*}; run=$${case#*:}; \
	  dir=$(BENCH_BAD_DIR)/$$name; mkdir -p $$dir && cp -r rtl $$dir/; \
	  if ! patch -s -d $$dir -p1 < tests/cases/$$name.patch; then \
	    echo "FAIL tests/cases/$$name.patch no longer applies"; status=1; continue; \
	  fi; \
	  $(MAKE) --no-print-directory sim TEST=$$run RTL_UNLISTED= RTL="$(addprefix $$dir/,$(RTL))" > $$dir/$$run.log 2>&1; \
	  if [ "$$(tail -1 $$dir/$$run.log)" = "BENCH PASS" ]; then \
	    echo "passes as the RTL does, as listed: tests/cases/$$name.patch, run $$run"; \
	  else \
	    tail -3 $$dir/$$run.log; echo "FAIL tests/cases/$$name.patch now differs from the RTL in run $$run"; status=1; \
	  fi; \
	done; \
	exit $$status

.PHONY: test-bench-cases

# Busy window of COMMIT on the ring unit alone, over 64 phases of clk_core against clk_ring and
# the locked bench's 2.3 ns, against the bound of the specification (section Commit, Busy
# window), given as PERIOD:MIN:MAX: 9 ring cycles at 10 ns, 8 at 8.333 ns, and 8 or 9 by phase
# at 9 ns. The bad case is the claim of exactly 9 at 8.333 ns, which must fail on the window.
COMMIT_WINDOW_DIR := $(BUILD)/commit_window
COMMIT_WINDOW_RUNS := 10:9:9 8.333:8:8 9:8:9
COMMIT_WINDOW_BAD := 8.333:9:9
# Mutant 92 of sign-off's control draw lets the core's acknowledge follow the synchronized
# request before the copy ends. At 8.333 ns COMMIT still reads busy for 8 ring cycles at every
# phase with it, so only a core reset inside the copy shows it at that period (the bench's
# core_reset run, test-bench-cases); the ring unit's sweep at 10 ns must fail on it too.
COMMIT_MUTANT := tests/cases/acknowledge_with_request.patch
COMMIT_MUTANT_DIR := $(BUILD)/commit_mutant
COMMIT_MUTANT_FAIL := ^FAIL clk_core 10.000 ns, clk_ring 50.000 ns, phase [0-9.]* ns: busy for 8 ring cycles, the edge model gives 9$$

test-commit-mutant:
	@rm -rf $(COMMIT_MUTANT_DIR) && mkdir -p $(COMMIT_MUTANT_DIR) && cp -r rtl $(COMMIT_MUTANT_DIR)/
	@patch -s -d $(COMMIT_MUTANT_DIR) -p1 < $(COMMIT_MUTANT) || { echo "$(COMMIT_MUTANT) no longer applies"; exit 1; }
	@$(MAKE) --no-print-directory test-commit-window COMMIT_WINDOW_RUNS=10:9:9 COMMIT_WINDOW_DIR=$(COMMIT_MUTANT_DIR)/window \
	  RTL="$(addprefix $(COMMIT_MUTANT_DIR)/,$(RTL))" > $(COMMIT_MUTANT_DIR)/window.log 2>&1; \
	if [ $$? != 0 ] && grep -q '$(COMMIT_MUTANT_FAIL)' $(COMMIT_MUTANT_DIR)/window/period_10.log; then \
	  echo "rejected as it must be: $(COMMIT_MUTANT), $$(grep -m 1 'phases failed' $(COMMIT_MUTANT_DIR)/window/period_10.log | sed 's/.*: //')"; \
	else \
	  tail -5 $(COMMIT_MUTANT_DIR)/window.log; echo "not rejected: $(COMMIT_MUTANT)"; exit 1; \
	fi

.PHONY: test-commit-mutant

COMMIT_WINDOW_BAD_FAIL := ^FAIL clk_core 8.333 ns, clk_ring 50.000 ns, phase [0-9.]* ns: COMMIT busy for 8 ring cycles, outside the bound 9 to 9$$

# The same target checks the specification's rule for a commit that a core reset overlaps
# (section Commit and core reset) on the ring unit and its reset synchronizers. The rule needs
# 4 T < R, so at 15 ns it must fail on row 2.
COMMIT_RESET_PERIODS := 8.333 9 9.091 10 12
COMMIT_RESET_BAD := 15
COMMIT_RESET_BAD_FAIL := ^FAIL row 2, .*: COMMIT reads failed, the rule gives done$$

# commit_window_run,PERIOD:MIN:MAX,LOG
define commit_window_run
set -- $$(echo $(1) | tr : ' '); timeout 120 $(COMMIT_SIM) $(RTL) +period_ns=$$1 +min=$$2 +max=$$3 > $(2) 2>&1
endef

test-commit-window:
	@mkdir -p $(COMMIT_WINDOW_DIR)
	@for run in $(COMMIT_WINDOW_RUNS); do \
	  log=$(COMMIT_WINDOW_DIR)/period_$${run%%:*}.log; \
	  $(call commit_window_run,$$run,$$log); \
	  if [ $$? = 0 ] && [ "$$(tail -1 $$log)" = "COMMIT WINDOW PASS" ]; then \
	    echo "PASS $$(grep '^commit window, ' $$log)"; \
	  else \
	    grep -m 5 '^FAIL' $$log; tail -3 $$log; echo "FAIL commit window $$run, log in $$log"; exit 1; \
	  fi; \
	done
	@log=$(COMMIT_WINDOW_DIR)/wrong_bound.log; \
	$(call commit_window_run,$(COMMIT_WINDOW_BAD),$$log); \
	if [ $$? != 0 ] && grep -q '^COMMIT WINDOW FAIL$$' $$log && grep -q '$(COMMIT_WINDOW_BAD_FAIL)' $$log; then \
	  echo "rejected as it must be: bound $(COMMIT_WINDOW_BAD), $$(grep -m 1 '$(COMMIT_WINDOW_BAD_FAIL)' $$log)"; \
	else \
	  tail -5 $$log; echo "not rejected for its window: bound $(COMMIT_WINDOW_BAD), log in $$log"; exit 1; \
	fi
	@for period in $(COMMIT_RESET_PERIODS); do \
	  log=$(COMMIT_WINDOW_DIR)/reset_$$period.log; \
	  timeout 300 $(COMMIT_RESET_SIM) $(RTL) +period_ns=$$period > $$log 2>&1; \
	  if [ $$? = 0 ] && [ "$$(tail -1 $$log)" = "COMMIT RESET PASS" ]; then \
	    echo "PASS $$(grep '^commit reset, ' $$log)"; \
	  else \
	    grep -m 5 '^FAIL' $$log; tail -3 $$log; echo "FAIL commit reset at $$period ns, log in $$log"; exit 1; \
	  fi; \
	done
	@log=$(COMMIT_WINDOW_DIR)/reset_$(COMMIT_RESET_BAD).log; \
	timeout 300 $(COMMIT_RESET_SIM) $(RTL) +period_ns=$(COMMIT_RESET_BAD) > $$log 2>&1; \
	if [ $$? != 0 ] && grep -q '^COMMIT RESET FAIL$$' $$log && grep -q '$(COMMIT_RESET_BAD_FAIL)' $$log; then \
	  echo "rejected as it must be: the rule at $(COMMIT_RESET_BAD) ns, $$(grep -m 1 '$(COMMIT_RESET_BAD_FAIL)' $$log)"; \
	else \
	  tail -5 $$log; echo "not rejected at $(COMMIT_RESET_BAD) ns, where 4 T > R: log in $$log"; exit 1; \
	fi

.PHONY: test-commit-window

# scan shift through every chain of the scan-inserted netlist
SCAN_DIR := $(BUILD)/scan
SCAN_NETLIST := $(LAYOUT_DIR)/placed.v
SCAN_CHAINS := $(LAYOUT_DIR)/scan_chains.txt

check-scan: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)
	@tclsh scripts/scan_chains.tcl $(SCAN_CHAINS) $(SCAN_DIR)/chains.f
	@echo "scan shift: $(SCAN_NETLIST), log in $(SCAN_DIR)/scan.log"
	@timeout 600 $(SCAN_SIM) $(SCAN_NETLIST) -f $(SCAN_DIR)/chains.f > $(SCAN_DIR)/scan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|scan shift:)' $(SCAN_DIR)/scan.log; \
	  [ $$status = 0 ] && grep -q '^scan shift: .* 0 failed' $(SCAN_DIR)/scan.log || \
	    { tail -5 $(SCAN_DIR)/scan.log; exit 1; }

# Each bad case must be rejected for its own faults. Any other outcome fails the test.
test-check-scan:
	@mkdir -p $(SCAN_DIR)
	@tclsh scripts/scan_chains.tcl tests/cases/scan_chains_missing.txt $(SCAN_DIR)/missing.f \
	  > $(SCAN_DIR)/missing.log 2>&1; \
	if [ $$? = 1 ] && grep -q 'chain 6 is missing' $(SCAN_DIR)/missing.log; then \
	  echo "rejected as it must be: tests/cases/scan_chains_missing.txt"; \
	else \
	  cat $(SCAN_DIR)/missing.log; echo "not rejected: tests/cases/scan_chains_missing.txt"; exit 1; \
	fi
	@tclsh scripts/scan_chains.tcl tests/cases/scan_swapped_chains.txt $(SCAN_DIR)/swapped.f > /dev/null
	@timeout 120 $(SCAN_SIM) tests/cases/scan_swapped.v -f $(SCAN_DIR)/swapped.f \
	  > $(SCAN_DIR)/swapped.log 2>&1; \
	if [ $$? = 1 ] && grep -q '^scan shift: .* 5 passed, 3 failed' $(SCAN_DIR)/swapped.log && \
	   [ "$$(grep -c '^FAIL chain [235] ' $(SCAN_DIR)/swapped.log)" = 3 ]; then \
	  echo "rejected as it must be: tests/cases/scan_swapped.v (chains 2, 3 and 5)"; \
	else \
	  cat $(SCAN_DIR)/swapped.log; echo "not rejected for its faults: tests/cases/scan_swapped.v"; exit 1; \
	fi

# no unknown output after reset, on the RTL, the synthesized netlist and the scan-inserted one
XPROP_DIR := $(BUILD)/xprop
XPROP_NETLIST := $(NETLIST)
XPROP_FINAL := $(LAYOUT_DIR)/placed.v
XPROP_BAD := tests/cases/result_without_reset.patch

# xprop_run,NAME,FILES
define xprop_run
	@echo "reset X check: $(1), log in $(XPROP_DIR)/$(1).log"
	@timeout 300 $(XPROP_SIM) $(2) > $(XPROP_DIR)/$(1).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(XPROP_DIR)/$(1).log; \
	  [ $$status = 0 ] && grep -q '^reset X check: 0 failed' $(XPROP_DIR)/$(1).log || \
	    { tail -5 $(XPROP_DIR)/$(1).log; exit 1; }
endef

check-xprop: $(XPROP_NETLIST) $(XPROP_FINAL)
	@mkdir -p $(XPROP_DIR)
	$(call xprop_run,rtl,$(RTL))
	$(call xprop_run,netlist,$(XPROP_NETLIST))
	$(call xprop_run,scan_netlist,$(XPROP_FINAL))

# The bad case is the RTL with the result register's reset taken out.
test-check-xprop:
	@rm -rf $(XPROP_DIR)/bad && mkdir -p $(XPROP_DIR)/bad && cp -r rtl $(XPROP_DIR)/bad/
	@patch -s -d $(XPROP_DIR)/bad -p1 < $(XPROP_BAD) || { echo "$(XPROP_BAD) no longer applies"; exit 1; }
	@timeout 300 $(XPROP_SIM) $(addprefix $(XPROP_DIR)/bad/,$(RTL)) > $(XPROP_DIR)/bad.log 2>&1; \
	if [ $$? = 1 ] && grep -q '^FAIL res_well after reset' $(XPROP_DIR)/bad.log; then \
	  echo "rejected as it must be: $(XPROP_BAD)"; \
	else \
	  cat $(XPROP_DIR)/bad.log; echo "not rejected for the lost reset: $(XPROP_BAD)"; exit 1; \
	fi

# current density of the supply grid, from the sign-off run's drop analysis
EM_DIR := $(BUILD)/em
EM_DEF = $(FINAL_DEF)
EM_IR_DIR := $(BUILD)/signoff/$(TOP)/ir
CHECK_EM = $(PYTHON) scripts/check_em.py --lef $(TECH_LEF)

check-em:
	$(CHECK_EM) --def $(EM_DEF) --ir $(EM_IR_DIR)

test-check-em:
	@mkdir -p $(EM_DIR)
	@$(CHECK_EM) --def tests/cases/em_grid.def --ir tests/cases/em_pass > $(EM_DIR)/pass.log 2>&1 || \
	  { cat $(EM_DIR)/pass.log; echo "the passing case failed: tests/cases/em_pass"; exit 1; }
	@echo "passed as it must: tests/cases/em_pass"
	@$(CHECK_EM) --def tests/cases/em_grid.def --ir tests/cases/em_fail > $(EM_DIR)/fail.log 2>&1; \
	if [ $$? = 1 ] && grep -q '^FAIL VDD Metal1' $(EM_DIR)/fail.log && grep -q '^FAIL VDD Via1' $(EM_DIR)/fail.log; then \
	  echo "rejected as it must be: tests/cases/em_fail"; \
	else \
	  cat $(EM_DIR)/fail.log; echo "not rejected for its Metal1 rail and Via1 array: tests/cases/em_fail"; exit 1; \
	fi

# cells by kind after placement and, once it exists, after routing
CENSUS_DIR := $(BUILD)/census
CENSUS_DEFS = $(wildcard $(LAYOUT_DIR)/placed.def $(FINAL_DEF))

# hold buffers by the class of endpoint they delay, after the tree and in the final layout
HOLD_DEFS = $(LAYOUT_DIR)/cts.def $(FINAL_DEF)

hold-census: $(FINAL_DEF)
	@mkdir -p $(CENSUS_DIR)
	@for def in $(HOLD_DEFS); do \
	  stage=$$(basename $$def .def); \
	  HOLD_DEF=$$def HOLD_REPORT=$(CENSUS_DIR)/hold_$$stage.txt $(LAYOUT_ENV) $(LAYOUT) \
	    scripts/hold_buffers.tcl > $(CENSUS_DIR)/hold_$$stage.log 2>&1 || \
	    { tail -20 $(CENSUS_DIR)/hold_$$stage.log; exit 1; }; \
	  echo "hold buffers of $$def"; cat $(CENSUS_DIR)/hold_$$stage.txt; \
	done

census: $(LAYOUT_DIR)/placed.def
	@mkdir -p $(CENSUS_DIR)
	@for def in $(CENSUS_DEFS); do \
	  stage=$$(basename $$def .def); \
	  CENSUS_DEF=$$def CENSUS_REPORT=$(CENSUS_DIR)/$$stage.txt $(LAYOUT_ENV) $(LAYOUT) scripts/census.tcl \
	    > $(CENSUS_DIR)/$$stage.log 2>&1 || { tail -20 $(CENSUS_DIR)/$$stage.log; exit 1; }; \
	  cat $(CENSUS_DIR)/$$stage.txt; \
	done

.PHONY: check-scan test-check-scan check-xprop test-check-xprop check-em test-check-em census \
	hold-census repair test-check-sdc check-pins test-check-pins check-liberty test-check-liberty \
	clock-report test-clock-report

# every bench run from an all-ones start of the design, with the RTL's assertions on
ONES_DIR := $(BUILD)/ones
ONES_BAD := tests/cases/range_checks_ungated.patch
BENCH_RUNS := $(call design,[p.replace(" ", ",") for p in d["bench"]["plusargs"]])

# ones_run,RTL FILES,PLUSARGS,LOG
define ones_run
timeout 300 $(ONES_SIM) $(1) $(BENCH) $(2) +period_ns=$(firstword $(PERIODS)) > $(3) 2>&1
endef

ones-start:
	@mkdir -p $(ONES_DIR)
	@for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d + | tr = -); \
	  $(call ones_run,$(RTL),$$(echo $$run | tr , ' '),$(ONES_DIR)/$$name.log); \
	  status=$$?; \
	  if [ $$status = 0 ] && [ "$$(tail -1 $(ONES_DIR)/$$name.log)" = "BENCH PASS" ] && \
	     ! grep -q '$(SIM_ASSERTION_FAILED)' $(ONES_DIR)/$$name.log; then \
	    echo "PASS all-ones start $$(echo $$run | tr , ' ')"; \
	  else \
	    tail -5 $(ONES_DIR)/$$name.log; echo "FAIL all-ones start $$run, log in $(ONES_DIR)/$$name.log"; exit 1; \
	  fi; \
	done

# The bad case is the RTL with the lanes' range assertions on from the first edge, before
# the reset has acted. The unreset step of the update lanes must fail them.
test-ones-start:
	@rm -rf $(ONES_DIR)/bad && mkdir -p $(ONES_DIR)/bad && cp -r rtl $(ONES_DIR)/bad/
	@patch -s -d $(ONES_DIR)/bad -p1 < $(ONES_BAD) || { echo "$(ONES_BAD) no longer applies"; exit 1; }
	@$(call ones_run,$(addprefix $(ONES_DIR)/bad/,$(RTL)),+test=workload,$(ONES_DIR)/bad.log); \
	if [ $$? = 1 ] && grep -A1 '$(SIM_ASSERTION_FAILED)' $(ONES_DIR)/bad.log | grep -q 'u_upd\[0\]'; then \
	  echo "rejected as it must be: $(ONES_BAD)"; \
	else \
	  tail -20 $(ONES_DIR)/bad.log; echo "not rejected for the early assertions: $(ONES_BAD)"; exit 1; \
	fi

.PHONY: ones-start test-ones-start

# The bench's power-up orders must fail on the RTL whose requests reach the core whatever
# rst_ring_n is (tests/cases/requests_ungated.patch), as up to release 3.1, where the core takes
# an undefined request as a new one when it leaves reset before the ring reset has acted. From
# all ones, the runs whose core leaves reset before clk_ring's first edge (core_first_10,
# ring_late) must fail. Where the core leaves reset between that edge and the ring reset's
# (core_first_1, core_first_2), an all-ones start has the ring's acknowledge synchronizer at 1,
# so its first edge clears the request and the ungated RTL passes. Those runs are shown to fail
# from the random start below, which copies an undefined configuration, and the same start must
# pass on the RTL. A self-test start is held off there by the handshake's own ring reset
# (u_handshake_reset_sync) even without the gate.
POWER_UP_BAD := tests/cases/requests_ungated.patch
POWER_UP_DIR := $(BUILD)/power_up_bad
POWER_UP_ONES := core_first_10 ring_late
POWER_UP_NEAR := core_first_1 core_first_2
POWER_UP_STARTS := 36
POWER_UP_ERROR := ^ERROR .*(before the first commit|after power-up, before the first)

test-power-up-bench:
	@rm -rf $(POWER_UP_DIR) && mkdir -p $(POWER_UP_DIR) && cp -r rtl $(POWER_UP_DIR)/
	@patch -s -d $(POWER_UP_DIR) -p1 < $(POWER_UP_BAD) || { echo "$(POWER_UP_BAD) no longer applies"; exit 1; }
	@status=0; checked=0; \
	for run in $(BENCH_RUNS); do \
	  order=$$(echo $$run | tr , '\n' | sed -n 's/^+power_up=//p'); \
	  name=$$(echo $$run | tr -d + | tr =, -_); \
	  starts=""; \
	  case " $(POWER_UP_ONES) " in *" $$order "*) starts=ones ;; esac; \
	  case " $(POWER_UP_NEAR) " in *" $$order "*) starts="$(POWER_UP_STARTS)" ;; esac; \
	  for start in $$starts; do \
	    log=$(POWER_UP_DIR)/$$name-$$start; checked=$$((checked + 1)); \
	    if [ $$start = ones ]; then \
	      timeout 300 $(ONES_SIM) $(addprefix $(POWER_UP_DIR)/,$(RTL)) $(BENCH) $$(echo $$run | tr , ' ') \
	        +period_ns=$(firstword $(PERIODS)) > $$log-bad.log 2>&1; \
	      good=0; \
	    else \
	      timeout 300 $(MAKE) --no-print-directory -s random-run START=$$start RUN=$$run \
	        SIM_RTL="$(addprefix $(POWER_UP_DIR)/,$(RTL))" > $$log-bad.log 2>&1; \
	      timeout 300 $(MAKE) --no-print-directory -s random-run START=$$start RUN=$$run SIM_RTL="$(RTL)" \
	        > $$log-good.log 2>&1; good=$$?; \
	    fi; \
	    if tail -1 $$log-bad.log | grep -q '^BENCH FAIL' && grep -qE '$(POWER_UP_ERROR)' $$log-bad.log; then \
	      verdict="ungated rejected: $$(grep -m1 -E '$(POWER_UP_ERROR)' $$log-bad.log | cut -c1-110)"; \
	    else \
	      verdict="ungated NOT rejected"; status=1; \
	    fi; \
	    if [ $$start != ones ]; then \
	      if [ $$good = 0 ] && [ "$$(tail -1 $$log-good.log)" = "BENCH PASS" ] && ! grep -q '$(SIM_ASSERTION_LINE)' $$log-good.log; then \
	        verdict="$$verdict; the RTL passes"; \
	      else \
	        verdict="$$verdict; the RTL FAILS"; status=1; \
	      fi; \
	    fi; \
	    echo "$$(echo $$run | tr , ' ') from $$start: $$verdict"; \
	  done; \
	done; \
	[ $$checked -gt 0 ] || { echo "no bench run has a core-first or clk_ring-late power-up"; status=1; }; \
	exit $$status

# one bench run from a random start, on the RTL in SIM_RTL
random-run:
	$(RANDOM_SIM) $(SIM_RTL) $(BENCH) $(subst $(comma), ,$(RUN)) +period_ns=$(firstword $(PERIODS))

comma := ,

.PHONY: test-power-up-bench random-run

# Latency and repeat spacing of the workload and repeat runs on gate netlists, the synthesized
# one and the final one once it exists, with scan_en and test_mode held at 0 by the bench.
LATENCY_DIR := $(BUILD)/netlist_latency
LATENCY_NETLISTS = $(NETLIST) $(wildcard $(VIEWS_DIR)/$(TOP).v)
LATENCY_TESTS := workload repeat
LATENCY_FIGURES := latency_max_cycles latency_min_cycles latency_checked repeat8_checked \
	repeat8_spacing_min_cycles repeat8_spacing_max_cycles stalls
LATENCY_BAD := tests/cases/result_one_cycle_late.patch

netlist-latency: $(LATENCY_NETLISTS)
	@mkdir -p $(LATENCY_DIR)
	@for netlist in $(LATENCY_NETLISTS); do \
	  for test in $(LATENCY_TESTS); do \
	    log=$(LATENCY_DIR)/$$(basename $$(dirname $$netlist))-$$test.log; \
	    start=$$(date +%s); \
	    timeout 1200 $(BENCH_GATE_SIM) $$netlist $(filter %_pkg.sv,$(RTL)) $(BENCH) +test=$$test \
	      +period_ns=$(firstword $(PERIODS)) > $$log 2>&1; \
	    status=$$?; \
	    missing=""; \
	    for figure in $(LATENCY_FIGURES); do \
	      grep -q "^FIGURE $$figure " $$log || missing="$$missing $$figure"; \
	    done; \
	    if [ $$status = 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && [ -z "$$missing" ]; then \
	      echo "PASS $$netlist $$test ($$(( $$(date +%s) - start )) s):" \
	        $$(for figure in $(LATENCY_FIGURES); do grep "^FIGURE $$figure " $$log | cut -d' ' -f2-; done); \
	    else \
	      grep -m 5 '^ERROR' $$log; tail -3 $$log; \
	      echo "FAIL $$netlist $$test, log in $$log$${missing:+, figures missing:$$missing}"; exit 1; \
	    fi; \
	  done; \
	done

# The bad case is the RTL with one more register stage in front of the result pins, through
# synthesis. The workload must see every result 12 cycles after its sample.
test-netlist-latency: $(MACRO_LIST)
	@rm -rf $(LATENCY_DIR)/bad && mkdir -p $(LATENCY_DIR)/bad && cp -r rtl $(LATENCY_DIR)/bad/
	@patch -s -d $(LATENCY_DIR)/bad -p1 < $(LATENCY_BAD) || { echo "$(LATENCY_BAD) no longer applies"; exit 1; }
	@$(MAKE) --no-print-directory synth BUILD=$(LATENCY_DIR)/bad RTL_UNLISTED= \
	  RTL="$(addprefix $(LATENCY_DIR)/bad/,$(RTL))" > $(LATENCY_DIR)/bad/make.log 2>&1 || \
	  { tail -20 $(LATENCY_DIR)/bad/make.log; echo "synthesis of $(LATENCY_BAD) failed"; exit 1; }
	@$(MAKE) --no-print-directory netlist-latency LATENCY_DIR=$(LATENCY_DIR)/bad LATENCY_TESTS=workload \
	  LATENCY_NETLISTS=$(LATENCY_DIR)/bad/synth/$(TOP).v > $(LATENCY_DIR)/bad.log 2>&1; \
	if [ $$? != 0 ] && grep -q '^FIGURE latency_min_cycles 12$$' $(LATENCY_DIR)/bad/synth-workload.log && \
	   grep -q '^FAIL .*synth-workload.log' $(LATENCY_DIR)/bad.log; then \
	  echo "rejected as it must be: $(LATENCY_BAD)"; \
	else \
	  cat $(LATENCY_DIR)/bad.log; echo "not rejected for its late results: $(LATENCY_BAD)"; exit 1; \
	fi

.PHONY: netlist-latency test-netlist-latency

# CI
# Every step runs, but a step after a failed synthesis or placement counts as failed unrun.
CI_CHECKS := lock test-power-up-bench test-bench-mbist-end test-bench-no-call test-bench-restart test-bench-cases test-commit-window test-commit-mutant bench-periods test-bench-window \
	model ones-start test-ones-start test-check-macros test-check-floorplan test-check-scan test-check-xprop test-check-em \
	test-netlist-latency test-check-pins test-period-trial
CI_BUILDS := synth place
CI_FLOW_CHECKS := check-floorplan check-macros check-scan check-xprop netlist-latency equiv early

# The lock, design, bench, mutants and coverage (target function) run beside the other steps, so
# that CI keeps near its 20-minute aim. They run the sign-off command alone rather than a make
# call, because two make calls at once would race on the same content stamps.
ci:
	@mkdir -p $(BUILD)
	@( start=$$(date +%s); \
	  if $(FUNCTION) > $(BUILD)/ci_function.log 2>&1; then echo "PASS function ($$(( $$(date +%s) - start )) s)"; \
	  else echo "FAIL function ($$(( $$(date +%s) - start )) s)"; fi > $(BUILD)/ci_function.verdict ) & \
	passed=0; failed=0; broken=0; \
	for step in $(CI_CHECKS) $(CI_BUILDS) $(CI_FLOW_CHECKS); do \
	  case " $(CI_CHECKS) " in *" $$step "*) needs_flow=0 ;; *) needs_flow=1 ;; esac; \
	  if [ $$needs_flow = 1 ] && [ $$broken = 1 ]; then \
	    echo "FAIL $$step (not run after a failed build step)"; failed=$$((failed + 1)); continue; \
	  fi; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "PASS $$step ($$(( $$(date +%s) - start )) s)"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$step ($$(( $$(date +%s) - start )) s)"; failed=$$((failed + 1)); \
	    case " $(CI_BUILDS) " in *" $$step "*) broken=1 ;; esac; \
	  fi; \
	done; \
	wait; \
	grep -E '^(PASS|FAIL|ERROR|N/A) ' $(BUILD)/ci_function.log; tail -1 $(BUILD)/ci_function.log; \
	if grep -q '^PASS' $(BUILD)/ci_function.verdict 2>/dev/null; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); fi; \
	cat $(BUILD)/ci_function.verdict 2>/dev/null || echo "FAIL function (no verdict)"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

clean:
	rm -rf $(KIT_DIR) $(SYNTH_DIR) $(LAYOUT_DIR) $(EQUIV_DIR) $(BUILD)/signoff

FORCE:

# DRC with the kit's extra rules, which the routine sign-off leaves out: the same configuration
# with extra_rules on, in a run folder of its own. It takes over an hour on one core.
DRC_EXTRA_CONFIG := $(BUILD)/signoff/$(TOP)_drc_extra.toml

drc-extra: $(FINAL_GDS)
	@mkdir -p $(dir $(DRC_EXTRA_CONFIG))
	@grep -q '^extra_rules = false$$' $(SIGNOFF_CONFIG) || \
	  { echo "$(SIGNOFF_CONFIG) has no 'extra_rules = false' line to turn on"; exit 1; }
	@{ grep -q '^name = ' $(SIGNOFF_CONFIG) || echo 'name = "$(TOP)"'; \
	  sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG); } > $(DRC_EXTRA_CONFIG)
	signoff run $(DRC_EXTRA_CONFIG) --only drc --out $(BUILD)/signoff/drc_extra

.PHONY: drc-extra
