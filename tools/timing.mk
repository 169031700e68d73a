# Timing checks with laypnr, included by the Makefile: flat timing of the top
# with every tile linked, and each level's SLVT share and clock tree figures,
# all from the routed netlists and extracted parasitics. The check-*-fault
# targets plant a fault in a copy of an input under build/checks and pass
# only when the check catches it.

PYTHON ?= python3
TIMING_EXE := laypnr
TIMING_THREADS := 3
# Settings that have laypnr read gates as sign-off's timer does
TIMER_SETUP := tools/flat_timer.tcl

CHECKS_DIR ?= build/checks
# Functional constraints of the speed grade under check: constraints/LEVEL$(SDC_FUNC_SUFFIX)_func.sdc
SDC_FUNC_SUFFIX ?=
checks_sdc = constraints/$(1)$$(test $(2) = func && echo '$(SDC_FUNC_SUFFIX)')_$(2).sdc
CHECKS_TILE_RESULTS ?= build/parse_stage/flow/results/asap7/parse_stage/base
CHECKS_TOP_RESULTS ?= build/parser/flow/results/asap7/parser/base

TIMING_TILE_FILES = TILE_NETLIST=$(CHECKS_TILE_RESULTS)/6_final.v TILE_SPEF=$(CHECKS_TILE_RESULTS)/6_final.spef
TIMING_TOP_FILES = $(TIMING_TILE_FILES) \
  TOP_NETLIST=$(CHECKS_TOP_RESULTS)/6_final.v TOP_SPEF=$(CHECKS_TOP_RESULTS)/6_final.spef

# Run a timing script into a log and print its verdicts; the scripts fail
# themselves on a missing input.
timing_run = $(1) TIMER_SETUP=$(TIMER_SETUP) $(TIMING_EXE) -threads $(TIMING_THREADS) -exit $(2) > $(3) 2>&1; status=$$?; \
  grep -E '^(pass|FAIL|note|Flat|Figures|        |[0-9]+ passed)|^Error' $(3); \
  test $$status -eq 0 || echo "exit code $$status, log $(3)"

.PHONY: check-flat-timing check-flat-timing-fault
.PHONY: check-level-figures check-level-figures-tile check-level-figures-top check-level-figures-fault
.PHONY: check-timing-faults

# Flat timing, every mode at both corners; all four run before the verdict.
# It reads the parasitics that sign-off extracted from each level at that
# corner, so that its port figures are sign-off's own, and fails without them.
# Each run also writes its figures as a table beside its log.
FLAT_TIMING_RUNS := func:slow func:fast shift:slow shift:fast
SIGNOFF_DIR ?= build/signoff
TILE_SIGNOFF ?= parse_stage
TOP_SIGNOFF ?= parser
flat_parasitics = TILE_SPEF=$(SIGNOFF_DIR)/$(TILE_SIGNOFF)/parasitics/$(1).spef \
  TOP_SPEF=$(SIGNOFF_DIR)/$(TOP_SIGNOFF)/parasitics/$(1).spef

check-flat-timing:
	@mkdir -p $(CHECKS_DIR)/flat_timing
	@failed=0; \
	for run in $(FLAT_TIMING_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; tag=$$(test $$corner = slow && echo SS || echo FF); \
	  ( $(call timing_run,LEVEL=parser MODE=$$mode CORNER=$$corner TIMING_SDC=$(call checks_sdc,parser,$$mode) \
	    $(TIMING_TOP_FILES) $(call flat_parasitics,$$tag) FIGURES=$(CHECKS_DIR)/flat_timing/$${mode}_$$corner.tsv,scripts/flat_timing.tcl,$(CHECKS_DIR)/flat_timing/$${mode}_$$corner.log); \
	    exit $$status ) || failed=$$((failed + 1)); \
	done; \
	echo "flat timing: $$failed of 4 runs failed"; test $$failed -eq 0

# Negative tests: the top's parasitics with the resistance and capacitance of
# every wire into a tile's in_window pins 100 times too large, which the
# tile-to-tile paths cannot meet, and the same for the wires into the tiles'
# rst_n pins, which the core reset's bound cannot meet
check-flat-timing-fault:
	@mkdir -p $(CHECKS_DIR)/flat_timing_fault
	$(PYTHON) scripts/plant_fault.py $(CHECKS_TOP_RESULTS)/6_final.spef $(CHECKS_DIR)/flat_timing_fault/6_final.spef \
	  '^[0-9]+ \S+( \S+)? [0-9.eE+-]+$$' '' --count 0 --scale 100 --section '^\*D_NET ' --holding '^\*I \S+:in_window\['
	@if ( $(call timing_run,LEVEL=parser MODE=func CORNER=slow TIMING_SDC=$(call checks_sdc,parser,func) \
	  $(TIMING_TOP_FILES) TOP_SPEF=$(CHECKS_DIR)/flat_timing_fault/6_final.spef,scripts/flat_timing.tcl,$(CHECKS_DIR)/flat_timing_fault/func_slow.log); \
	  exit $$status ); then echo "FAIL  flat timing passed with the faulty parasitics"; exit 1; fi
	@grep -qE '^FAIL  tile [0-7] to tile [1-7] ' $(CHECKS_DIR)/flat_timing_fault/func_slow.log \
	  && echo "pass  flat timing failed on the tile-to-tile paths"
	$(PYTHON) scripts/plant_fault.py $(CHECKS_TOP_RESULTS)/6_final.spef $(CHECKS_DIR)/flat_timing_fault/reset.spef \
	  '^[0-9]+ \S+( \S+)? [0-9.eE+-]+$$' '' --count 0 --scale 100 --section '^\*D_NET ' --holding '^\*I \S+:rst_n '
	@if ( $(call timing_run,LEVEL=parser MODE=func CORNER=slow TIMING_SDC=$(call checks_sdc,parser,func) \
	  $(TIMING_TOP_FILES) TOP_SPEF=$(CHECKS_DIR)/flat_timing_fault/reset.spef,scripts/flat_timing.tcl,$(CHECKS_DIR)/flat_timing_fault/reset_slow.log); \
	  exit $$status ); then echo "FAIL  flat timing passed with the core reset's wires slowed"; exit 1; fi
	@grep -q '^FAIL  core reset to synchronizers ' $(CHECKS_DIR)/flat_timing_fault/reset_slow.log \
	  && echo "pass  flat timing failed on the core reset's bound"

# SLVT share and clock figures of each level at SS, TT and FF, on the
# parasitics that sign-off extracted at that corner, as the flat check reads
# them; the check fails without them.
figures_parasitics = TILE_SPEF=$(SIGNOFF_DIR)/$(TILE_SIGNOFF)/parasitics/$$tag.spef \
  $(if $(filter parser,$(1)),TOP_SPEF=$(SIGNOFF_DIR)/$(TOP_SIGNOFF)/parasitics/$$tag.spef)
level_figures = failed=0; \
  for corner in slow typical fast; do \
    tag=$$(case $$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac); \
    ( $(call timing_run,LEVEL=$(1) CORNER=$$corner TIMING_SDC=$(call checks_sdc,$(1),func) $(2) $(call figures_parasitics,$(1)),scripts/level_figures.tcl,$(3)_$$corner.log); \
      exit $$status ) || failed=$$((failed + 1)); \
  done; test $$failed -eq 0

check-level-figures: check-level-figures-tile check-level-figures-top

check-level-figures-tile:
	@mkdir -p $(CHECKS_DIR)/figures
	@$(call level_figures,parse_stage,$(TIMING_TILE_FILES),$(CHECKS_DIR)/figures/parse_stage)

check-level-figures-top:
	@mkdir -p $(CHECKS_DIR)/figures
	@$(call level_figures,parser,$(TIMING_TOP_FILES),$(CHECKS_DIR)/figures/parser)

# Negative test: the tile's netlist with its LVT inverters made SLVT
check-level-figures-fault:
	@mkdir -p $(CHECKS_DIR)/figures_fault
	$(PYTHON) scripts/plant_fault.py $(CHECKS_TILE_RESULTS)/6_final.v $(CHECKS_DIR)/figures_fault/6_final.v \
	  '^ INVx1_ASAP7_75t_L ' ' INVx1_ASAP7_75t_SL ' --count 0
	@if ( $(call timing_run,LEVEL=parse_stage CORNER=slow TIMING_SDC=$(call checks_sdc,parse_stage,func) \
	  $(TIMING_TILE_FILES) TILE_NETLIST=$(CHECKS_DIR)/figures_fault/6_final.v,scripts/level_figures.tcl,$(CHECKS_DIR)/figures_fault/slow.log); \
	  exit $$status ); then echo "FAIL  the figures passed an SLVT share over the limit"; exit 1; fi
	@grep -q '^FAIL  SLVT share' $(CHECKS_DIR)/figures_fault/slow.log && echo "pass  the figures failed on the SLVT share"

check-timing-faults: check-flat-timing-fault check-level-figures-fault
