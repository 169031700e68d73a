# Header parser: RTL to hand-off views for the tile and the top
# The commands of the synthesis, place-and-route, simulation and equivalence
# tools are in the make includes under tools/.

SHELL := /bin/bash
PYTHON ?= python3
OPENROAD ?= openroad
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 6

.PHONY: all test handoff model-test check-floorplan signoff ci
all: handoff

# Content stamps
# A stamp's inputs are made first, and the stamp is rewritten only when their
# checksum changes, so that a stage is redone on new content, not on new dates.
content_stamp = build/stamps/$(1).sha$(eval $(call stamp_rule,$(1),$(2)))
define stamp_rule
build/stamps/$(1).sha: FORCE $(2)
	@mkdir -p $$(@D)
	@sha256sum $(sort $(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
.PHONY: FORCE
FORCE:

include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include tools/timing.mk
include tools/eqcheck.mk

TILE_RESULTS := build/parse_stage/flow/results/asap7/parse_stage/base
TOP_RESULTS := build/parser/flow/results/asap7/parser/base

# Layout of each level, redone when its netlist, constraints or scripts change
TILE_FLOW_INPUTS := build/parse_stage/synth/parse_stage.v $(wildcard flow/parse_stage/* flow/common/*) \
  constraints/parse_stage_func.sdc constraints/parse_stage_shift.sdc tools/pnr.mk
TOP_FLOW_INPUTS := build/parser/synth/parser.v $(wildcard flow/parser/*) constraints/parser_func.sdc \
  constraints/parser_shift.sdc tools/pnr.mk $(TILE_RESULTS)/parse_stage.lef $(TILE_RESULTS)/parse_stage_slow.lib \
  $(TILE_RESULTS)/parse_stage_fast.lib

.PHONY: layout-tile layout-top layout
layout: layout-top
layout-tile: build/parse_stage/layout.done
layout-top: build/parser/layout.done

build/parse_stage/layout.done: $(call content_stamp,layout-parse_stage,$(TILE_FLOW_INPUTS))
	$(MAKE) pnr-parse_stage
	touch $@

$(TILE_RESULTS)/parse_stage.lef $(TILE_RESULTS)/parse_stage_slow.lib $(TILE_RESULTS)/parse_stage_fast.lib: build/parse_stage/layout.done

build/parser/layout.done: build/parse_stage/layout.done $(call content_stamp,layout-parser,$(TOP_FLOW_INPUTS))
	$(MAKE) pnr-parser
	touch $@

# Hand-off views
HANDOFF := build/handoff
handoff: layout
	mkdir -p $(HANDOFF)
	for level in parse_stage parser; do \
	  results=build/$$level/flow/results/asap7/$$level/base; \
	  cp $$results/6_final.gds $(HANDOFF)/$$level.gds; \
	  cp $$results/6_final.v $(HANDOFF)/$$level.v; \
	  cp $$results/6_final.spef $(HANDOFF)/$$level.spef; \
	  cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $(HANDOFF)/; \
	done
	cp $(TILE_RESULTS)/parse_stage.lef $(TILE_RESULTS)/parse_stage_*.lib $(HANDOFF)/
	$(MAKE) pnr-parser-abstract
	cp $(TOP_RESULTS)/parser.lef $(TOP_RESULTS)/parser_*.lib $(HANDOFF)/

# Reference model
model-test:
	$(PYTHON) -m pytest -q model

# Floorplan and scan targets of the placed levels
check-floorplan-tile:
	set -o pipefail; CHECK_ARGS="parse_stage $(TILE_RESULTS)/3_place.def flow/parse_stage/config.mk --chains" \
	  $(OPENROAD) -python -exit scripts/check_floorplan.py 2>&1 | grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components'
check-floorplan-top:
	set -o pipefail; CHECK_ARGS="parser $(TOP_RESULTS)/3_place.def flow/parser/config.mk --lef $(TILE_RESULTS)/parse_stage.lef" \
	  $(OPENROAD) -python -exit scripts/check_floorplan.py 2>&1 | grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components'
check-floorplan: check-floorplan-tile check-floorplan-top

# Design review figures of the routed tile: worst setup slack of each
# pipeline cycle at SS, the table's and rotator's extent, and global-route
# congestion over the rotator
TILE_REPORTS := build/parse_stage/flow/reports/asap7/parse_stage/base
.PHONY: review-tile
review-tile:
	TIMING_SDC=constraints/parse_stage_func.sdc TILE_NETLIST=$(TILE_RESULTS)/6_final.v \
	  TILE_SPEF=$(TILE_RESULTS)/6_final.spef sta -no_init -no_splash -threads 3 -exit scripts/cycle_slack.tcl \
	  | grep -E '^(Setup|cycle|R1|FAIL)'
	$(PYTHON) scripts/tile_regions.py $(TILE_RESULTS)/6_final.def $(TILE_REPORTS)/5_1_grt.routing.csv

# Layout pictures of both routed levels for the documents, without the
# supply straps, drawn by OpenROAD's GUI from the final DEF and reduced to 64
# colours.
picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1)/6_final.def PICTURE_LEFS="$(3)" PICTURE_WIDTH=$(4) \
  PICTURE_PNG=$(2) $(OPENROAD) -exit scripts/layout_picture.tcl > $(2:.png=.log) 2>&1 || { tail $(2:.png=.log); exit 1; }; \
  convert $(2) -colors 64 $(2)
.PHONY: pictures
pictures:
	mkdir -p build/pictures
	$(call picture,$(TILE_RESULTS),build/pictures/parse_stage_layout.png,,400)
	$(call picture,$(TOP_RESULTS),build/pictures/parser_layout.png,$(TILE_RESULTS)/parse_stage.lef,1600)

# Sign-off of both levels, tile first
# The project's own checks run after the command, whatever its verdict, so
# that every miss is seen; the target fails if any of them failed.
signoff: handoff
	status=0; \
	$(SIGNOFF) run signoff/parse_stage.toml -j $(SIGNOFF_CORES) --record || status=1; \
	$(SIGNOFF) run signoff/parser.toml -j $(SIGNOFF_CORES) --record || status=1; \
	$(MAKE) -k check-floorplan check-scan-shift check-xprop check-flat-timing check-level-figures || status=1; \
	exit $$status

# Continuous integration: the README's test command
CI_OUT := build/ci
ci:
	$(MAKE) model-test
	$(SIGNOFF) run signoff/parse_stage.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/tile_function
	$(SIGNOFF) run signoff/parser.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/top_function
	$(MAKE) synth eqcheck
	$(MAKE) layout
	$(SIGNOFF) run signoff/parse_stage.toml --early $(TILE_RESULTS)/3_place.def --out $(CI_OUT)/tile_early
	$(SIGNOFF) run signoff/parser.toml --early $(TOP_RESULTS)/3_place.def --out $(CI_OUT)/top_early
	$(SIGNOFF) run signoff/parse_stage.toml --only constrained,sdc,grid,routing,slack -j $(SIGNOFF_CORES) --out $(CI_OUT)/tile_layout
	$(SIGNOFF) run signoff/parser.toml --only constrained,sdc,macros,grid,routing,slack -j $(SIGNOFF_CORES) --out $(CI_OUT)/top_layout
	$(MAKE) eqcheck-routed check-floorplan

test: ci

# A planted fault: out_valid's pin moved 0.5 um off in_valid's height must fail.
check-floorplan-fault:
	mkdir -p build/checks/floorplan_fault
	$(PYTHON) scripts/plant_fault.py $(TILE_RESULTS)/3_place.def build/checks/floorplan_fault/3_place.def \
	  '\+ FIXED \( 52230 94812 \)' '+ FIXED ( 52230 95312 )' --section '^    - out_valid ' --holding 'out_valid'
	if CHECK_ARGS="parse_stage build/checks/floorplan_fault/3_place.def flow/parse_stage/config.mk" \
	  $(OPENROAD) -python -exit scripts/check_floorplan.py > build/checks/floorplan_fault/check.log 2>&1; then \
	  echo "the moved pin passed the floorplan check"; exit 1; fi
	grep 'FAIL' build/checks/floorplan_fault/check.log

# Lost-reset mutants: each clock gate without its reset term, on a copy of
# the RTL, must fail one of the benches that cover resets behind gates.
RESET_MUTANTS_RTL ?= rtl
RESET_MUTANTS_OUT ?= build/checks/reset_mutants
.PHONY: check-reset-mutants
check-reset-mutants: $(CELL_MODELS)
	$(PYTHON) scripts/reset_mutants.py --rtl $(RESET_MUTANTS_RTL) --out $(RESET_MUTANTS_OUT) --make "$(MAKE)"
