# Header parser: RTL to hand-off views for the tile and the top
# The commands of the synthesis, place-and-route, simulation and equivalence
# tools are in the make includes under tools/.

SHELL := /bin/bash
PYTHON ?= python3
OPENROAD ?= openroad
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 6

.PHONY: all test handoff model-test check-floorplan signoff ci
all: signoff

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

# The own checks judge release 2.1, the 1.55 GHz speed grade with its power
# recovered: both levels laid out anew at 645 ps from release 1.3's patched
# sources, with their spares, each level with its sign-off parasitics and the
# speed grade's functional constraints. RELEASE_TILE=parse_stage_g155
# RELEASE_TOP=parser_g155 RELEASE_NAME=2.0 on the command line points them at
# release 2.0's layouts. Release 1.3 is checked from its own commit.
RELEASE_TILE := parse_stage_g155_lp
RELEASE_TOP := parser_g155_lp
RELEASE_NAME := 2.1
CHECKS_TILE_RESULTS = build/$(RELEASE_TILE)/flow/results/asap7/parse_stage/spares
CHECKS_TOP_RESULTS = build/$(RELEASE_TOP)/flow/results/asap7/parser/spares
TILE_SIGNOFF = $(RELEASE_TILE)
TOP_SIGNOFF = $(RELEASE_TOP)
SDC_FUNC_SUFFIX := _g155
XPROP_TOP_DESIGN := build/g155/src/design.json
XPROP_TOP_BENCH := build/g155/src/tb/parser_xprop_tb.sv

include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include tools/timing.mk
include tools/eqcheck.mk

TILE_RESULTS := build/parse_stage/flow/results/asap7/parse_stage/base
TOP_RESULTS := build/parser/flow/results/asap7/parser/base

# Layout of each level, redone when its netlist, constraints or scripts change
TILE_FLOW_INPUTS := build/parse_stage/synth/parse_stage.v $(wildcard flow/parse_stage/* flow/common/*) \
  constraints/release_1.0/parse_stage_func.sdc constraints/parse_stage_shift.sdc tools/pnr.mk
TOP_FLOW_INPUTS := build/parser/synth/parser.v $(wildcard flow/parser/*) constraints/release_1.0/parser_func.sdc \
  constraints/parser_shift.sdc tools/pnr.mk $(TILE_RESULTS)/parse_stage.lef $(TILE_RESULTS)/parse_stage_slow.lib \
  $(TILE_RESULTS)/parse_stage_fast.lib

.PHONY: layout-tile layout-top layout-eco layout
layout: layout-metal
layout-tile: build/parse_stage/layout.done
layout-top: build/parser/layout.done
layout-eco: build/parser/eco.done

# Each level's stamp holds the commit that its layout run started from, then
# every file that differed from it as git status --porcelain lists them, which
# the hand-off manifest names.
build/parse_stage/layout.done: $(call content_stamp,layout-parse_stage,$(TILE_FLOW_INPUTS))
	$(PYTHON) scripts/checkout_state.py > $@.commit
	$(MAKE) pnr-parse_stage
	mv $@.commit $@ && touch $@

$(TILE_RESULTS)/parse_stage.lef $(TILE_RESULTS)/parse_stage_slow.lib $(TILE_RESULTS)/parse_stage_fast.lib: build/parse_stage/layout.done

build/parser/layout.done: build/parse_stage/layout.done $(call content_stamp,layout-parser,$(TOP_FLOW_INPUTS))
	$(PYTHON) scripts/checkout_state.py > $@.commit
	$(MAKE) pnr-parser
	mv $@.commit $@ && touch $@

# ECO of release 1.1
# Release 1.0's RTL, benches and layout scripts stay as they are, so that make
# rebuilds its routed top. The ECO applies the patches under eco/ to a copy
# of the RTL, benches and model in build/eco/src, synthesizes it, copies the
# fan-in cones of the changed clock gates into release 1.0's routed top and
# routes them. It starts only from release 1.0's exact databases: the
# checksums of its tile views, its top's synthesized netlist and routed
# databases are those of the release's own runs.
ECO_PATCHES := eco/saturating-counters.patch
ECO_SOURCE_INPUTS := $(wildcard rtl/*/*.sv tb/*.sv model/*.py) design.json $(ECO_PATCHES)
ECO_ENDPOINTS := u_counters.g_counter[*].u_count_gate.u_icg/ENA
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef

build/eco/src/design.json: $(call content_stamp,eco-source,$(ECO_SOURCE_INPUTS))
	rm -rf build/eco/src
	mkdir -p build/eco/src
	cp -a rtl tb model build/eco/src/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d build/eco/src < $$patch || exit 1; done
	$(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = ["build/eco/src/" + name for name in design["files"]]; \
	  design["bench"]["files"] = ["build/eco/src/" + name for name in design["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[1], "w"), indent=2)' $@

.PHONY: eco-start
eco-start: layout-top
	sha256sum --check --quiet eco/release-1.0.sha256 || \
	  { echo "The ECO starts from release 1.0's routed top, and this build is not it."; exit 1; }

build/eco/patch/patch.tcl: build/eco/synth/parser.v scripts/eco_patch.py eco-start
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_patch.py --old build/parser/synth/parser.v --new build/eco/synth/parser.v \
	  --routed $(TOP_RESULTS)/6_final.v --lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef --lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	  --lef $(TILE_RESULTS)/parse_stage.lef $(addprefix --endpoint ,$(ECO_ENDPOINTS)) \
	  --tcl $@ --table $(@D)/patch.tsv --verilog $(@D)/parser.v

build/parser/eco.done: $(call content_stamp,layout-eco,build/eco/patch/patch.tcl $(wildcard flow/parser_eco/*) \
  tools/eco.mk eco/release-1.0.sha256)
	$(PYTHON) scripts/checkout_state.py > $@.commit
	$(MAKE) pnr-parser-eco
	mv $@.commit $@ && touch $@

include tools/eco.mk

# Sources of release 1.2
# Release 1.1's patch and the benches' patch of release 1.2 on another copy,
# with both levels' design files pointing into it. The RTL is release 1.1's.
SPARES_PATCHES := eco/saturating-counters.patch eco/benches-1.2.patch
SPARES_RUNS := eco/benches-1.2.json
SPARES_SOURCE_INPUTS := $(wildcard rtl/*/*.sv tb/*.sv model/*.py) design.json designs/parse_stage.json $(SPARES_PATCHES) $(SPARES_RUNS)

build/spares/src/design.json: $(call content_stamp,spares-source,$(SPARES_SOURCE_INPUTS))
	rm -rf build/spares/src
	mkdir -p build/spares/src/designs
	cp -a rtl tb model build/spares/src/
	for patch in $(SPARES_PATCHES); do patch -p1 -s -d build/spares/src < $$patch || exit 1; done
	for design in designs/parse_stage.json design.json; do \
	  $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    design["files"] = ["build/spares/src/" + name for name in design["files"]]; \
	    design["bench"]["files"] = ["build/spares/src/" + name for name in design["bench"]["files"]]; \
	    design["bench"]["plusargs"] += json.load(open(sys.argv[3]))[design["top"]]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $$design build/spares/src/$$design $(SPARES_RUNS) || exit 1; \
	done

include tools/spares.mk

# Sources of release 1.3
# Counter 4's new definition and its benches, patched over release 1.2's on a
# third copy. Only the top's design file points into it: the tile stays as
# release 1.2 built it.
METAL_PATCHES := $(SPARES_PATCHES) eco/window-counter.patch eco/benches-1.3.patch
METAL_RUNS := $(SPARES_RUNS) eco/benches-1.3.json
METAL_SOURCE_INPUTS := $(wildcard rtl/*/*.sv tb/*.sv model/*.py) design.json $(METAL_PATCHES) $(METAL_RUNS)

build/metal/src/design.json: $(call content_stamp,metal-source,$(METAL_SOURCE_INPUTS))
	rm -rf build/metal/src
	mkdir -p build/metal/src
	cp -a rtl tb model build/metal/src/
	for patch in $(METAL_PATCHES); do patch -p1 -s -d build/metal/src < $$patch || exit 1; done
	$(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = ["build/metal/src/" + name for name in design["files"]]; \
	  design["bench"]["files"] = ["build/metal/src/" + name for name in design["bench"]["files"]]; \
	  [design["bench"]["plusargs"].extend(json.load(open(runs))[design["top"]]) for runs in sys.argv[2:]]; \
	  json.dump(design, open(sys.argv[1], "w"), indent=2)' $@ $(METAL_RUNS)

# Spare cells of release 1.2
# The tile's spares go on release 1.0's routed tile and the top's on release
# 1.1's routed top, and each level starts only from that release's exact
# databases. The top reads the tile's new views, whose LEF must be release
# 1.0's, so that no wire at the top moves.
SPARES_TILE_RESULTS := $(call spares_results,parse_stage)
SPARES_TOP_RESULTS := $(call spares_results,parser)
SPARES_TILE_START := $(TILE_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.odb
SPARES_TOP_START := $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.odb build/eco/synth/parser.v
SPARES_TILE_VIEWS := $(addprefix $(SPARES_TILE_RESULTS)/,parse_stage.lef parse_stage_slow.lib parse_stage_typ.lib \
  parse_stage_fast.lib 6_final.gds)

.PHONY: layout-spares layout-spares-tile
layout-spares: build/parser/spares.done
layout-spares-tile: build/parse_stage/spares.done

$(SPARES_TILE_START): build/parse_stage/layout.done
$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.odb: build/parser/eco.done

build/parse_stage/spares.done: $(call content_stamp,spares-parse_stage,$(SPARES_TILE_START) \
  $(wildcard flow/spares/* flow/parse_stage_spares/*) tools/spares.mk eco/release-1.0.sha256)
	grep ' build/parse_stage/' eco/release-1.0.sha256 | sha256sum --check --quiet || \
	  { echo "The tile's spares start from release 1.0's routed tile, and this build is not it."; exit 1; }
	$(PYTHON) scripts/checkout_state.py > $@.commit
	$(MAKE) pnr-parse_stage-spares
	cmp $(TILE_RESULTS)/parse_stage.lef $(SPARES_TILE_RESULTS)/parse_stage.lef || \
	  { echo "The tile's LEF changed with the spares."; exit 1; }
	mv $@.commit $@ && touch $@

$(SPARES_TILE_VIEWS): build/parse_stage/spares.done

build/parser/spares.done: $(call content_stamp,spares-parser,$(SPARES_TOP_START) $(SPARES_TILE_VIEWS) \
  $(wildcard flow/spares/* flow/parser_spares/*) tools/spares.mk eco/release-1.1.sha256)
	sha256sum --check --quiet eco/release-1.1.sha256 || \
	  { echo "The top's spares start from release 1.1's routed top, and this build is not it."; exit 1; }
	$(PYTHON) scripts/checkout_state.py > $@.commit
	$(MAKE) pnr-parser-spares
	mv $@.commit $@ && touch $@

# Metal-only fix of release 1.3
# Counter 4's new definition made with the spares of release 1.2's routed top,
# which the fix starts from only as release 1.2's own rebuilds made it. The
# tile stays as release 1.2's. The edits are worked out from the start's
# routed netlist, and only the nets whose pins change are routed again.
METAL_START := $(SPARES_TOP_RESULTS)/6_final.def $(SPARES_TOP_RESULTS)/6_final.odb $(SPARES_TOP_RESULTS)/6_final.v
METAL_PATCH := build/metal/patch/patch.tsv

.PHONY: layout-metal metal-start
layout-metal: build/parser/metal.done

$(METAL_START): build/parser/spares.done

metal-start: build/parser/spares.done
	sha256sum --check --quiet eco/release-1.2.sha256 || \
	  { echo "The fix starts from release 1.2's routed top, and this build is not it."; exit 1; }

$(METAL_PATCH): $(call content_stamp,metal-patch,$(METAL_START) scripts/metal_fix.py eco/release-1.2.sha256)
	$(MAKE) metal-start
	mkdir -p $(@D)
	$(PYTHON) scripts/metal_fix.py --netlist $(SPARES_TOP_RESULTS)/6_final.v --def $(SPARES_TOP_RESULTS)/6_final.def \
	  --patch $@ --table $(@D)/fix.tsv

build/parser/metal.done: $(call content_stamp,layout-metal,$(METAL_PATCH) $(wildcard flow/metal/* flow/parser_metal/*) \
  scripts/splice_routes.py tools/metal.mk tools/metal_route.tcl eco/release-1.2.sha256)
	$(MAKE) metal-start
	$(PYTHON) scripts/checkout_state.py > $@.commit
	$(MAKE) pnr-parser-metal
	mv $@.commit $@ && touch $@

include tools/metal.mk

# Release 1.4: the counter snapshot's mend as an ECO on release 1.3's routed top
# The mend's patch goes over release 1.3's on a fifth copy, which is
# synthesized at 678 ps. As in release 1.1, the changed cones are copied into
# the routed top and routed, here into release 1.3's top, which the ECO starts
# from only as this build's rebuild of release 1.3 made it. The tile stays as
# release 1.2's.
SNAPSHOT_PATCHES := $(METAL_PATCHES) eco/counter-snapshot.patch
SNAPSHOT_RUNS := $(METAL_RUNS)
SNAPSHOT_SOURCE_INPUTS := $(wildcard rtl/*/*.sv tb/*.sv model/*.py) design.json $(SNAPSHOT_PATCHES) $(SNAPSHOT_RUNS)
SNAPSHOT_ENDPOINTS := u_counters.g_counter[*].u_snapshot_gate.u_icg/ENA u_counters.g_counter[*].snapshot[*]/D

build/snapshot/src/design.json: $(call content_stamp,snapshot-source,$(SNAPSHOT_SOURCE_INPUTS))
	rm -rf build/snapshot/src
	mkdir -p build/snapshot/src
	cp -a rtl tb model build/snapshot/src/
	for patch in $(SNAPSHOT_PATCHES); do patch -p1 -s -d build/snapshot/src < $$patch || exit 1; done
	$(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = ["build/snapshot/src/" + name for name in design["files"]]; \
	  design["bench"]["files"] = ["build/snapshot/src/" + name for name in design["bench"]["files"]]; \
	  [design["bench"]["plusargs"].extend(json.load(open(runs))[design["top"]]) for runs in sys.argv[2:]]; \
	  json.dump(design, open(sys.argv[1], "w"), indent=2)' $@ $(SNAPSHOT_RUNS)

.PHONY: layout-snapshot snapshot-start
layout-snapshot: build/parser/snapshot.done

snapshot-start: build/parser/metal.done build/metal/synth/parser.v
	sha256sum --check --quiet eco/release-1.3.sha256 || \
	  { echo "The ECO starts from release 1.3's routed top, and this build is not it."; exit 1; }

# A routed gate is reused only under its name in release 1.0's netlist, which
# the routed top still carries, since releases 1.1 to 1.3 added only cells of
# their own prefixes.
build/snapshot/patch/patch.tcl: build/snapshot/synth/parser.v scripts/eco_patch.py snapshot-start
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_patch.py --old build/parser/synth/parser.v --new build/snapshot/synth/parser.v \
	  --routed $(METAL_RESULTS)/6_final.v --lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef --lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	  --lef $(SPARES_TILE_RESULTS)/parse_stage.lef $(foreach endpoint,$(SNAPSHOT_ENDPOINTS),--endpoint '$(endpoint)') \
	  --prefix snapshot_ --tcl $@ --table $(@D)/patch.tsv --verilog $(@D)/parser.v

build/parser/snapshot.done: $(call content_stamp,layout-snapshot,build/snapshot/patch/patch.tcl \
  $(wildcard flow/parser_snapshot/* flow/parser_eco/*) constraints/parser_func.sdc tools/snapshot.mk \
  eco/release-1.3.sha256)
	$(PYTHON) scripts/checkout_state.py > $@.commit
	$(MAKE) pnr-parser-snapshot
	mv $@.commit $@ && touch $@

include tools/snapshot.mk

# Sign-off of release 1.4, tile first: release 1.2's tile, judged against
# the functional constraints as they stand, and the top's ECO, then the own
# checks that apply to an ECO of release 1.3's top. The checks write under
# build/checks-1.4, so that release 2.1's results stand beside them.
SNAPSHOT_RESULTS_TOP = build/parser/flow/results/asap7/parser/snapshot
SNAPSHOT_SIGNOFF_LEVELS := parse_stage_spares parser_snapshot
SNAPSHOT_CHECKS := CHECKS_DIR=build/checks-1.4 CHECKS_TILE_RESULTS=$(SPARES_TILE_RESULTS) \
  CHECKS_TOP_RESULTS=$(SNAPSHOT_RESULTS_TOP) TILE_SIGNOFF=parse_stage_spares TOP_SIGNOFF=parser_snapshot \
  SDC_FUNC_SUFFIX= COUNTER_SPLIT_DESIGN=build/snapshot/src/design.json SPARES_METAL_DEF=$(SNAPSHOT_RESULTS_TOP)/6_final.def
.PHONY: signoff-1.4 checks-1.4 $(addprefix signoff-,$(SNAPSHOT_SIGNOFF_LEVELS))
$(addprefix signoff-,$(SNAPSHOT_SIGNOFF_LEVELS)): signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --record

checks-1.4:
	$(MAKE) -j1 -k $(SNAPSHOT_CHECKS) check-flat-timing check-scan-shift check-counter-split \
	  check-counter-split-fault check-unloaded check-spares-metal eqcheck-routed-snapshot

signoff-1.4: layout layout-snapshot build/spares/src/design.json build/snapshot/src/design.json
	$(MAKE) -j1 -k $(addprefix signoff-,$(SNAPSHOT_SIGNOFF_LEVELS)) checks-1.4

# Release 2.0: the 1.55 GHz speed grade
# Release 1.3's function on a new layout of both levels with the core clock at
# 645 ps. The sources are a fourth copy with every patch of eco/ applied, and
# both levels' design files point into it, with every bench run of the bench
# lists, the core clock's period, the speed grade's flow and constraints, and
# the top's claimed throughput at 645 ps. Each level is laid out from its
# synthesized netlist to GDS, then gets the spare cells of release 1.2's
# stages; the top is placed round the tile's views with spares.
G155_PERIOD_NS := 0.645
G155_THROUGHPUT_GPPS := 1.5503
G155_PATCHES := $(METAL_PATCHES) eco/counter-snapshot.patch
G155_RUNS := $(METAL_RUNS)
G155_SOURCE_INPUTS := $(wildcard rtl/*/*.sv tb/*.sv model/*.py) design.json designs/parse_stage.json $(G155_PATCHES) \
  $(G155_RUNS) scripts/speed_grade_design.py

build/g155/src/design.json: $(call content_stamp,g155-source,$(G155_SOURCE_INPUTS))
	rm -rf build/g155/src
	mkdir -p build/g155/src/designs
	cp -a rtl tb model build/g155/src/
	for patch in $(G155_PATCHES); do patch -p1 -s -d build/g155/src < $$patch || exit 1; done
	$(PYTHON) scripts/speed_grade_design.py designs/parse_stage.json build/g155/src/designs/parse_stage.json \
	  --src build/g155/src --period $(G155_PERIOD_NS) $(addprefix --runs ,$(G155_RUNS)) \
	  --config flow/parse_stage_g155/config.mk --sdc constraints/parse_stage_g155_func.sdc
	$(PYTHON) scripts/speed_grade_design.py design.json $@ \
	  --src build/g155/src --period $(G155_PERIOD_NS) $(addprefix --runs ,$(G155_RUNS)) \
	  --config flow/parser_g155/config.mk --sdc constraints/parser_g155_func.sdc --claimed $(G155_THROUGHPUT_GPPS)

include tools/g155.mk

G155_TILE_RESULTS := $(call pnr_results,parse_stage_g155)
G155_TOP_RESULTS := $(call pnr_results,parser_g155)
G155_TILE_FINAL := $(call spares_results,parse_stage_g155)
G155_TOP_FINAL := $(call spares_results,parser_g155)
REL_TILE_RESULTS = $(call pnr_results,$(RELEASE_TILE))
REL_TOP_RESULTS = $(call pnr_results,$(RELEASE_TOP))
REL_TILE_FINAL = $(call spares_results,$(RELEASE_TILE))
REL_TOP_FINAL = $(call spares_results,$(RELEASE_TOP))
G155_TILE_VIEWS := $(addprefix $(G155_TILE_FINAL)/,parse_stage.lef parse_stage_slow.lib parse_stage_typ.lib \
  parse_stage_fast.lib 6_final.gds)
G155_TILE_FLOW_INPUTS := build/g155/parse_stage/synth/parse_stage.v \
  $(wildcard flow/parse_stage_g155/* flow/parse_stage/* flow/common/*) constraints/parse_stage_g155_func.sdc tools/pnr.mk
G155_TOP_FLOW_INPUTS := build/g155/parser/synth/parser.v $(wildcard flow/parser_g155/* flow/parser/* flow/common/*) \
  constraints/parser_g155_func.sdc tools/pnr.mk $(G155_TILE_VIEWS)

.PHONY: layout-g155 layout-g155-tile
layout-g155: build/parser_g155/spares.done
layout-g155-tile: build/parse_stage_g155/spares.done

build/parse_stage_g155/layout.done: $(call content_stamp,layout-parse_stage_g155,$(G155_TILE_FLOW_INPUTS))
	mkdir -p $(@D)
	$(PYTHON) scripts/checkout_state.py > $@.commit
	$(MAKE) pnr-parse_stage_g155
	mv $@.commit $@ && touch $@

$(G155_TILE_RESULTS)/6_final.odb $(G155_TILE_RESULTS)/6_final.def: build/parse_stage_g155/layout.done

build/parse_stage_g155/spares.done: $(call content_stamp,spares-parse_stage_g155,$(G155_TILE_RESULTS)/6_final.odb \
  $(G155_TILE_RESULTS)/6_final.def $(wildcard flow/spares/* flow/parse_stage_g155_spares/*) tools/spares.mk)
	$(PYTHON) scripts/checkout_state.py > $@.commit
	$(MAKE) pnr-parse_stage_g155-spares
	mv $@.commit $@ && touch $@

$(G155_TILE_VIEWS): build/parse_stage_g155/spares.done

build/parser_g155/layout.done: build/parse_stage_g155/spares.done $(call content_stamp,layout-parser_g155,$(G155_TOP_FLOW_INPUTS))
	mkdir -p $(@D)
	$(PYTHON) scripts/checkout_state.py > $@.commit
	$(MAKE) pnr-parser_g155
	mv $@.commit $@ && touch $@

$(G155_TOP_RESULTS)/6_final.odb $(G155_TOP_RESULTS)/6_final.def: build/parser_g155/layout.done

build/parser_g155/spares.done: $(call content_stamp,spares-parser_g155,$(G155_TOP_RESULTS)/6_final.odb \
  $(G155_TOP_RESULTS)/6_final.def $(G155_TILE_VIEWS) $(wildcard flow/spares/* flow/parser_g155_spares/*) tools/spares.mk)
	$(PYTHON) scripts/checkout_state.py > $@.commit
	$(MAKE) pnr-parser_g155-spares
	mv $@.commit $@ && touch $@

# Release 2.1: release 2.0's flow with its power levers, then the power
# recovery on each routed level before its spares
LP_TILE_RESULTS := $(call pnr_results,parse_stage_g155_lp)
LP_TOP_RESULTS := $(call pnr_results,parser_g155_lp)
LP_TILE_FINAL := $(call spares_results,parse_stage_g155_lp)
LP_TOP_FINAL := $(call spares_results,parser_g155_lp)
LP_TILE_VIEWS := $(addprefix $(LP_TILE_FINAL)/,parse_stage.lef parse_stage_slow.lib parse_stage_typ.lib \
  parse_stage_fast.lib 6_final.gds)
LP_TILE_FLOW_INPUTS := $(G155_TILE_FLOW_INPUTS) $(wildcard flow/parse_stage_g155_lp/*)
LP_TOP_FLOW_INPUTS := build/g155/parser/synth/parser.v $(wildcard flow/parser_g155_lp/* flow/parser_g155/* \
  flow/parser/* flow/common/*) constraints/parser_g155_func.sdc tools/pnr.mk $(LP_TILE_VIEWS)

.PHONY: layout-lp layout-lp-tile
layout-lp: build/parser_g155_lp/spares.done
layout-lp-tile: build/parse_stage_g155_lp/spares.done

build/parse_stage_g155_lp/layout.done: $(call content_stamp,layout-parse_stage_g155_lp,$(LP_TILE_FLOW_INPUTS))
	mkdir -p $(@D)
	$(PYTHON) scripts/checkout_state.py > $@.commit
	$(MAKE) pnr-parse_stage_g155_lp pnr-parse_stage_g155_lp-recover
	mv $@.commit $@ && touch $@

$(LP_TILE_RESULTS)/6_recover.odb $(LP_TILE_RESULTS)/6_final.def: build/parse_stage_g155_lp/layout.done

build/parse_stage_g155_lp/spares.done: $(call content_stamp,spares-parse_stage_g155_lp,$(LP_TILE_RESULTS)/6_recover.odb \
  $(LP_TILE_RESULTS)/6_final.def $(wildcard flow/spares/* flow/parse_stage_g155_lp_spares/* flow/parse_stage_g155_spares/*) \
  tools/spares.mk)
	$(PYTHON) scripts/checkout_state.py > $@.commit
	$(MAKE) pnr-parse_stage_g155_lp-spares
	mv $@.commit $@ && touch $@

$(LP_TILE_VIEWS): build/parse_stage_g155_lp/spares.done

build/parser_g155_lp/layout.done: build/parse_stage_g155_lp/spares.done $(call content_stamp,layout-parser_g155_lp,$(LP_TOP_FLOW_INPUTS))
	mkdir -p $(@D)
	$(PYTHON) scripts/checkout_state.py > $@.commit
	$(MAKE) pnr-parser_g155_lp pnr-parser_g155_lp-recover
	mv $@.commit $@ && touch $@

$(LP_TOP_RESULTS)/6_recover.odb $(LP_TOP_RESULTS)/6_final.def: build/parser_g155_lp/layout.done

build/parser_g155_lp/spares.done: $(call content_stamp,spares-parser_g155_lp,$(LP_TOP_RESULTS)/6_recover.odb \
  $(LP_TOP_RESULTS)/6_final.def $(LP_TILE_VIEWS) $(wildcard flow/spares/* flow/parser_g155_lp_spares/* \
  flow/parser_g155_spares/*) tools/spares.mk)
	$(PYTHON) scripts/checkout_state.py > $@.commit
	$(MAKE) pnr-parser_g155_lp-spares
	mv $@.commit $@ && touch $@

# Spare cells against the plan, section Spare cells: count, mix, ties, open
# outputs and the largest distance from a logic cell to a cluster. A level
# with a metal fix is held to the number of spares that the fix wires into
# logic, each input of a used spare on logic or its own tie, and every unused
# spare as placed. The top reads the tile's LEF, so that a tile pin counts as
# a driver.
SPARES_FULL := INVx2 INVx2 BUFx4 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI22x1 AO22x1 XOR2x1 SDFHx1 SDFHx1
SPARES_SMALL := INVx2 NAND2x1 NOR2x1 AOI22x1 AO22x1 SDFHx1
SPARES_TILE_PLAN := --clusters 32 --mix "small=$(SPARES_SMALL)" --max-cells 392 --max-distance 20
SPARES_TOP_PLAN := --clusters 12 --max-cells 168 --max-distance 52 --lef $(SPARES_TILE_RESULTS)/parse_stage.lef
spares_check = $(PYTHON) scripts/check_spares.py $(1) --lef-dir $(KIT_LEF) --tie TIELOx1_ASAP7_75t_L \
  --suffix _ASAP7_75t_L --mix "full=$(SPARES_FULL)" $(2)

# Release 1.3's fix uses eight spares of one cluster (plan, section Spare
# cells).
SPARES_METAL_DEF := $(METAL_RESULTS)/6_final.def
SPARES_METAL_USED := 8

.PHONY: check-spares check-spares-metal check-spares-fault
check-spares:
	$(call spares_check,$(SPARES_TILE_RESULTS)/6_final.def,$(SPARES_TILE_PLAN))
	$(call spares_check,$(SPARES_TOP_RESULTS)/6_final.def,$(SPARES_TOP_PLAN))

check-spares-metal:
	$(call spares_check,$(SPARES_METAL_DEF),$(SPARES_TOP_PLAN) --used $(SPARES_METAL_USED))

# Outputs that the fix leaves without a load, which sign-off's structure check
# does not judge: exactly the old OR's AND4 beyond those of the start, which
# are all pins of the tiles. The planted fault runs without the AND4 named.
UNLOADED_EXPECTED := u_aligner._08056_/Y
unloaded_check = $(PYTHON) scripts/check_unloaded.py $(SPARES_TOP_RESULTS)/6_final.def $(SPARES_METAL_DEF) \
  --lef-dir $(KIT_LEF) --lef $(SPARES_TILE_RESULTS)/parse_stage.lef

.PHONY: check-unloaded check-unloaded-fault
check-unloaded:
	$(unloaded_check) $(addprefix --expect ,$(UNLOADED_EXPECTED))

check-unloaded-fault:
	mkdir -p build/checks/unloaded_fault
	if $(unloaded_check) > build/checks/unloaded_fault/check.log 2>&1; then \
	  cat build/checks/unloaded_fault/check.log; echo "an unplanned unloaded gate passed"; exit 1; fi
	grep '^FAIL' build/checks/unloaded_fault/check.log
	echo "pass  the unloaded-output check failed on a gate that no entry names"

# Negative tests on copies of the checked release's tile: a spare NAND2 swapped for a larger
# one, a spare input taken off its tie, a spare inverter driving logic with
# its input still tied, and a fix of two spares that lost one spare's output;
# and the starts of release 1.2's spares and release 1.3's fix with one
# coordinate changed, which their start guards must refuse. The fix of two
# spares must pass before its output is cut.
SPARES_FAULTS := build/checks/spares_fault
spares_fault = if $(call spares_check,$(SPARES_FAULTS)/$(1).def,$(SPARES_TILE_PLAN_G155) $(2)) > $(SPARES_FAULTS)/$(1).log 2>&1; then \
  echo "FAIL  the spare check passed $(3)"; exit 1; fi; \
  grep -m1 '$(4)' $(SPARES_FAULTS)/$(1).log && echo "pass  the spare check failed on $(3)"
check-spares-fault:
	mkdir -p $(SPARES_FAULTS)
	$(PYTHON) scripts/plant_fault.py $(REL_TILE_FINAL)/6_final.def $(SPARES_FAULTS)/6_final.def \
	  '^( *- spare_\S+_nand2_\S+ )NAND2x1_ASAP7_75t_L' '\g<1>NAND2x2_ASAP7_75t_L'
	@$(call spares_fault,6_final,,a changed mix,^FAIL  cluster [0-9]*: content)
	$(PYTHON) scripts/plant_fault.py $(REL_TILE_FINAL)/6_final.def $(SPARES_FAULTS)/floating.def \
	  '^(.*?)\( spare_\S+_nand2_\S+ A \) ?' '\g<1>'
	@$(call spares_fault,floating,,a floating spare input,^FAIL  spare_\S*/A: floats)
	$(PYTHON) scripts/use_spare.py $(REL_TILE_FINAL)/6_final.def $(SPARES_FAULTS)/tied.def \
	  --lef-dir $(KIT_LEF) --spare spare_00_inv_0
	@$(call spares_fault,tied,--used 1,a used spare with every input tied,^FAIL  spare_00_inv_0: used with every input tied)
	$(PYTHON) scripts/use_spare.py $(REL_TILE_FINAL)/6_final.def $(SPARES_FAULTS)/fix.def \
	  --lef-dir $(KIT_LEF) --spare spare_00_inv_0:A --spare spare_00_nand2_3:A,B
	$(call spares_check,$(SPARES_FAULTS)/fix.def,$(SPARES_TILE_PLAN_G155) --used 2)
	$(PYTHON) scripts/plant_fault.py $(SPARES_FAULTS)/fix.def $(SPARES_FAULTS)/lost.def \
	  '^( *- spare_00_nand2_3_output )\( spare_00_nand2_3 Y \) ' '\g<1>'
	@$(call spares_fault,lost,--used 2,a fix that lost a spare's output,^FAIL  1 of the spares used)
	$(PYTHON) scripts/plant_fault.py $(ECO_RESULTS)/6_final.def $(SPARES_FAULTS)/start.def \
	  '^(DIEAREA \( 0 0 \) \( )(\d+)' '\g<1>1\2'
	sed 's| $(ECO_RESULTS)/6_final.def$$| $(SPARES_FAULTS)/start.def|' eco/release-1.1.sha256 \
	  > $(SPARES_FAULTS)/release-1.1.sha256
	@if sha256sum --check --quiet $(SPARES_FAULTS)/release-1.1.sha256 2>/dev/null; then \
	  echo "FAIL  the start guard passed a changed start"; exit 1; fi
	@echo "pass  the start guard refused the changed start"
	$(PYTHON) scripts/plant_fault.py $(SPARES_TOP_RESULTS)/6_final.def $(SPARES_FAULTS)/metal_start.def \
	  '^(DIEAREA \( 0 0 \) \( )(\d+)' '\g<1>1\2'
	sed 's| $(SPARES_TOP_RESULTS)/6_final.def$$| $(SPARES_FAULTS)/metal_start.def|' eco/release-1.2.sha256 \
	  > $(SPARES_FAULTS)/release-1.2.sha256
	@if sha256sum --check --quiet $(SPARES_FAULTS)/release-1.2.sha256 2>/dev/null; then \
	  echo "FAIL  the fix's start guard passed a changed start"; exit 1; fi
	@echo "pass  the fix's start guard refused the changed start"

# Spare cells of the speed grade's levels, by release 1.2's stages and plan. The
# tile's clusters inside the rotator are small, and how many lie there follows
# from each placement: release 2.0's tile is held to 1.02% of its logic cells
# (plan, section Speed grade), release 2.1's, with 4 small clusters where
# release 2.0 had 7, to 1.05% (plan, section Power recovery).
SPARES_TILE_MAX_parse_stage_g155 := 401
SPARES_TILE_MAX_parse_stage_g155_lp := 420
SPARES_TILE_PLAN_G155 = --clusters 32 --mix "small=$(SPARES_SMALL)" --max-cells $(SPARES_TILE_MAX_$(RELEASE_TILE)) \
  --max-distance 20
SPARES_TOP_PLAN_G155 = --clusters 12 --max-cells 168 --max-distance 52 --lef $(REL_TILE_FINAL)/parse_stage.lef
.PHONY: check-spares-g155
check-spares-g155:
	$(call spares_check,$(REL_TILE_FINAL)/6_final.def,$(SPARES_TILE_PLAN_G155))
	$(call spares_check,$(REL_TOP_FINAL)/6_final.def,$(SPARES_TOP_PLAN_G155))

# Insertion delay of the 1.55 GHz speed grade: the figures that the
# integration notes and the interface specification give the chip, against the mean clk arrival over the top's
# registers in the last clock figures (make check-level-figures) at SS, TT and
# FF. The planted fault is a copy of the notes with the SS figure 1 ps off.
INSERTION_CAPTION := Insertion delay of ``clk``, 1.55 GHz speed grade
insertion_check = $(PYTHON) scripts/check_insertion_delay.py $(1) $(CHECKS_DIR)/figures --caption '$(INSERTION_CAPTION)'
.PHONY: check-insertion-delay check-insertion-delay-fault
check-insertion-delay:
	$(call insertion_check,doc/integration.rst)
	$(call insertion_check,doc/interface.rst)

check-insertion-delay-fault:
	mkdir -p $(CHECKS_DIR)/insertion_fault
	figure=$$(grep -A12 -F '.. list-table:: $(INSERTION_CAPTION)' doc/integration.rst | grep -A1 -- '- slow' \
	  | sed -n 's/^ *- \([0-9]*\) ps$$/\1/p'); test -n "$$figure" || { echo "FAIL  no SS figure in the notes"; exit 1; }; \
	$(PYTHON) scripts/plant_fault.py doc/integration.rst $(CHECKS_DIR)/insertion_fault/integration.rst \
	  "^(     - )$$figure ps$$" "\g<1>$$((figure + 1)) ps" --section '^\.\. list-table:: ' \
	  --holding '$(INSERTION_CAPTION)'
	@if $(call insertion_check,$(CHECKS_DIR)/insertion_fault/integration.rst) > $(CHECKS_DIR)/insertion_fault/check.log 2>&1; then \
	  echo "FAIL  the insertion delay check passed a figure 1 ps off"; exit 1; fi
	@grep '^FAIL  slow' $(CHECKS_DIR)/insertion_fault/check.log && echo "pass  the insertion delay check failed on the figure 1 ps off"

# Release 1.3's own checks (margins, unloaded outputs, check-spares and
# check-spares-metal) stay for its layouts; make signoff of release 1.3 runs
# them from its own commit, since here the flat figures are release 2.0's.

# Margins of the release against the release before it: the flat check's
# splitter port groups and registers in both modes, and the tile clock step,
# read from the own checks' last results (make check-flat-timing
# check-level-figures), with the scan chains traced in both releases'
# netlists. Figures are compared as the tables hold them, without rounding.
MARGIN_BARS := eco/release-1.2-margins.tsv
margins = $(PYTHON) scripts/check_margins.py $(MARGIN_BARS) --flat $(1) --figures $(CHECKS_DIR)/figures
.PHONY: check-margins check-margins-fault
check-margins:
	$(call margins,$(CHECKS_DIR)/flat_timing)
	rm -rf $(CHECKS_DIR)/margins && mkdir -p $(CHECKS_DIR)/margins
	$(PYTHON) scripts/scan_tables.py parse_stage $(TILE_RESULTS) $(CHECKS_DIR)/margins/tile_start --run start
	$(PYTHON) scripts/scan_tables.py parse_stage $(SPARES_TILE_RESULTS) $(CHECKS_DIR)/margins/tile_spares --run start
	$(PYTHON) scripts/scan_tables.py parser $(SPARES_TOP_RESULTS) $(CHECKS_DIR)/margins/top_start \
	  --tile-results $(SPARES_TILE_RESULTS) --run start
	$(PYTHON) scripts/scan_tables.py parser $(METAL_RESULTS) $(CHECKS_DIR)/margins/top_spares \
	  --tile-results $(SPARES_TILE_RESULTS) --run start
	diff -r $(CHECKS_DIR)/margins/tile_start $(CHECKS_DIR)/margins/tile_spares
	diff -r $(CHECKS_DIR)/margins/top_start $(CHECKS_DIR)/margins/top_spares
	@echo "pass  scan chains of the tile as in release 1.1 and of the top as in release 1.2"

# Negative tests: register-to-register setup at SS planted 0.101 ps under its
# bar must fail, and 0.099 ps under it must pass. The planted figure is the bar
# less the step, computed in decimal so that nothing rounds it.
margin_plant = rm -rf $(2) && mkdir -p $(2) && cp -p $(CHECKS_DIR)/flat_timing/*.tsv $(2)/ && \
  figure=$$($(PYTHON) -c 'import csv, decimal, sys; \
    print(next(decimal.Decimal(row[5]) - decimal.Decimal(sys.argv[2]) for row in csv.reader(open(sys.argv[1]), delimiter="\t") \
      if row[:5] == ["flat", "func", "slow", "register to register", "setup"]))' $(MARGIN_BARS) $(1)) && \
  $(PYTHON) scripts/plant_fault.py $(CHECKS_DIR)/flat_timing/func_slow.tsv $(2)/func_slow.tsv \
    '^(path\tregister to register\t)[-+0-9.eE]+' "\g<1>$$figure"
check-margins-fault:
	$(call margin_plant,0.101,$(CHECKS_DIR)/margins_fault/under)
	@if $(call margins,$(CHECKS_DIR)/margins_fault/under) > $(CHECKS_DIR)/margins_fault/under/check.log 2>&1; then \
	  echo "FAIL  the margin check passed a figure 0.101 ps under its bar"; exit 1; fi
	@grep '^FAIL  register to register  *func  slow' $(CHECKS_DIR)/margins_fault/under/check.log \
	  && echo "pass  the margin check failed on the figure 0.101 ps under its bar"
	$(call margin_plant,0.099,$(CHECKS_DIR)/margins_fault/within)
	@$(call margins,$(CHECKS_DIR)/margins_fault/within) > $(CHECKS_DIR)/margins_fault/within/check.log 2>&1; \
	  grep '^pass  register to register  *func  slow' $(CHECKS_DIR)/margins_fault/within/check.log \
	  && echo "pass  the margin check passed the figure 0.099 ps under its bar"

# Margins of release 2.1 against release 2.0's figures: sign-off's slack of
# both levels, every group of the flat check in both modes, the tile clock
# step and the block's SLVT share, read from the own checks' last results
# (make check-flat-timing check-level-figures) and the last sign-off reports.
# A widening that three attempts have missed goes back to release 2.0's
# figure when its name is in MARGINS_21_KEEP (scan-output-hold,
# tile-clock-step).
MARGINS_21_BARS := eco/release-2.0-margins.tsv
MARGINS_21_KEEP ?=
# The flat check's group of the core reset came after release 2.0, so it has
# no bar; the flat check holds it to the constraints' own bound.
MARGINS_21_NEW_GROUPS := core reset to synchronizers
MARGINS_21_TILE_REPORT := build/signoff/$(TILE_SIGNOFF)/report.json
MARGINS_21_TOP_REPORT := build/signoff/$(TOP_SIGNOFF)/report.json
margins_21 = $(PYTHON) scripts/check_release_margins.py $(MARGINS_21_BARS) --flat $(1)/flat_timing \
  --figures $(1)/figures --tile-report $(2) --top-report $(3) --new-group '$(MARGINS_21_NEW_GROUPS)' $(4)
.PHONY: check-margins-21 check-margins-21-fault
check-margins-21:
	$(call margins_21,$(CHECKS_DIR),$(MARGINS_21_TILE_REPORT),$(MARGINS_21_TOP_REPORT),$(foreach name,$(MARGINS_21_KEEP),--keep-release-bar $(name)))

# Negative tests, each on a copy of the last results with one figure planted:
# a flat figure 0.101 ps under its bar must fail and 0.099 ps under must pass,
# a clock step 0.1 ps over its bar must fail and pass once its widening is
# kept back, an SLVT share 0.1% over its bar must fail, and the top's sign-off
# setup slack 0.101 ps under its bar must fail. They hold the widened bars
# whatever MARGINS_21_KEEP says. The planted figure is the table's bar moved
# by the step in decimal, and scaled to ns for the report.
MARGINS_21_FAULTS = $(CHECKS_DIR)/margins_21_fault
margins_21_copy = rm -rf $(1) && mkdir -p $(1)/flat_timing $(1)/figures && \
  cp -p $(CHECKS_DIR)/flat_timing/*.tsv $(1)/flat_timing/ && cp -p $(CHECKS_DIR)/figures/parser_*.log $(1)/figures/ && \
  cp -p $(MARGINS_21_TILE_REPORT) $(1)/tile_report.json && cp -p $(MARGINS_21_TOP_REPORT) $(1)/top_report.json
margins_21_run = $(call margins_21,$(1),$(1)/tile_report.json,$(1)/top_report.json,$(3)) > $(1)/$(2) 2>&1
margins_21_planted = $$($(PYTHON) -c 'import csv, decimal, sys; \
  bar = next(decimal.Decimal(row[7]) for row in csv.reader(open(sys.argv[1]), delimiter="\t") \
    if row[:5] == sys.argv[2].split("|")); \
  print((bar + decimal.Decimal(sys.argv[3])).scaleb(int(sys.argv[4])))' $(MARGINS_21_BARS) '$(1)' $(2) $(3))

check-margins-21-fault:
	$(call margins_21_copy,$(MARGINS_21_FAULTS)/under)
	figure=$(call margins_21_planted,flat|func|slow|register to register|setup,-0.101,0) && \
	  $(PYTHON) scripts/plant_fault.py $(CHECKS_DIR)/flat_timing/func_slow.tsv \
	    $(MARGINS_21_FAULTS)/under/flat_timing/func_slow.tsv '^(path\tregister to register\t)[-+0-9.eE]+' "\g<1>$$figure"
	@if $(call margins_21_run,$(MARGINS_21_FAULTS)/under,check.log); then \
	  echo "FAIL  the margin check passed a flat figure 0.101 ps under its bar"; exit 1; fi
	@grep '^FAIL  flat  *func  slow  *register to register ' $(MARGINS_21_FAULTS)/under/check.log \
	  && echo "pass  the margin check failed on a flat figure 0.101 ps under its bar"

	$(call margins_21_copy,$(MARGINS_21_FAULTS)/within)
	figure=$(call margins_21_planted,flat|func|slow|register to register|setup,-0.099,0) && \
	  $(PYTHON) scripts/plant_fault.py $(CHECKS_DIR)/flat_timing/func_slow.tsv \
	    $(MARGINS_21_FAULTS)/within/flat_timing/func_slow.tsv '^(path\tregister to register\t)[-+0-9.eE]+' "\g<1>$$figure"
	@$(call margins_21_run,$(MARGINS_21_FAULTS)/within,check.log); \
	  grep '^pass  flat  *func  slow  *register to register ' $(MARGINS_21_FAULTS)/within/check.log \
	  && echo "pass  the margin check passed a flat figure 0.099 ps under its bar"

	$(call margins_21_copy,$(MARGINS_21_FAULTS)/step)
	figure=$(call margins_21_planted,clock|func|slow|tile clock step|step,0.1,0) && \
	  $(PYTHON) scripts/plant_fault.py $(CHECKS_DIR)/figures/parser_slow.log \
	    $(MARGINS_21_FAULTS)/step/figures/parser_slow.log '(differ by up to )[-0-9.]+' "\g<1>$$figure"
	@if $(call margins_21_run,$(MARGINS_21_FAULTS)/step,check.log); then \
	  echo "FAIL  the margin check passed a tile clock step 0.1 ps over its bar"; exit 1; fi
	@grep '^FAIL  clock  *func  slow ' $(MARGINS_21_FAULTS)/step/check.log \
	  && echo "pass  the margin check failed on a tile clock step 0.1 ps over its bar"
	@$(call margins_21_run,$(MARGINS_21_FAULTS)/step,kept.log,--keep-release-bar tile-clock-step); \
	  grep '^pass  clock  *func  slow ' $(MARGINS_21_FAULTS)/step/kept.log \
	  && echo "pass  the margin check passed the same step against release 2.0's figure, its widening kept back"

	$(call margins_21_copy,$(MARGINS_21_FAULTS)/slvt)
	figure=$(call margins_21_planted,slvt|func|any|SLVT share of the block|share,0.1,0) && \
	  $(PYTHON) scripts/plant_fault.py $(CHECKS_DIR)/figures/parser_slow.log \
	    $(MARGINS_21_FAULTS)/slvt/figures/parser_slow.log '(SLVT share of the whole block )[-0-9.]+%' "\g<1>$$figure%"
	@if $(call margins_21_run,$(MARGINS_21_FAULTS)/slvt,check.log); then \
	  echo "FAIL  the margin check passed an SLVT share 0.1% over its bar"; exit 1; fi
	@grep '^FAIL  slvt ' $(MARGINS_21_FAULTS)/slvt/check.log \
	  && echo "pass  the margin check failed on an SLVT share 0.1% over its bar"

	$(call margins_21_copy,$(MARGINS_21_FAULTS)/signoff)
	figure=$(call margins_21_planted,signoff|func|slow|parser|setup,-0.101,-3) && \
	  $(PYTHON) scripts/plant_fault.py $(MARGINS_21_TOP_REPORT) \
	    $(MARGINS_21_FAULTS)/signoff/top_report.json '^(\s*"setup_slack_func_SS_ns": )[-+0-9.eE]+' "\g<1>$$figure"
	@if $(call margins_21_run,$(MARGINS_21_FAULTS)/signoff,check.log); then \
	  echo "FAIL  the margin check passed a sign-off setup slack 0.101 ps under its bar"; exit 1; fi
	@grep '^FAIL  signoff  *func  slow  *parser ' $(MARGINS_21_FAULTS)/signoff/check.log \
	  && echo "pass  the margin check failed on the top's sign-off setup slack 0.101 ps under its bar"

# Power breakdown of each level from its last sign-off power run, by group,
# cell kind and, for the tile, by unit. The own instances' total must agree
# with sign-off's figure, and the top's block figure adds the tiles at the
# tile run's power.
POWER_TILE_SIGNOFF ?= build/signoff/$(TILE_SIGNOFF)
POWER_TOP_SIGNOFF ?= build/signoff/$(TOP_SIGNOFF)
POWER_CELL_LEFS = $(foreach vt,L R SL,--lef $(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
tile_power = $(PYTHON) scripts/power_breakdown.py --signoff $(1) --netlist $(CHECKS_TILE_RESULTS)/6_final.v \
  $(POWER_CELL_LEFS) --level parse_stage --out $(2)
.PHONY: power-breakdown power-breakdown-fault
power-breakdown:
	$(call tile_power,$(POWER_TILE_SIGNOFF),$(CHECKS_DIR)/power)
	$(PYTHON) scripts/power_breakdown.py --signoff $(POWER_TOP_SIGNOFF) --netlist $(CHECKS_TOP_RESULTS)/6_final.v \
	  $(POWER_CELL_LEFS) --lef $(CHECKS_TILE_RESULTS)/parse_stage.lef --level parser \
	  --tile-signoff $(POWER_TILE_SIGNOFF) --out $(CHECKS_DIR)/power

# Negative test: the tile's power table with one window register at a
# thousand times its total power must fail the agreement with sign-off.
POWER_FAULT := $(CHECKS_DIR)/power_fault
power-breakdown-fault:
	rm -rf $(POWER_FAULT) && mkdir -p $(POWER_FAULT)/power
	cp -p $(POWER_TILE_SIGNOFF)/report.json $(POWER_FAULT)/
	$(PYTHON) scripts/plant_fault.py $(POWER_TILE_SIGNOFF)/power/instances.tsv $(POWER_FAULT)/power/instances.tsv \
	  '^r0_window\[0\]\$$_DFF_P_\t' '' --scale 1000
	@if $(call tile_power,$(POWER_FAULT),$(POWER_FAULT)/breakdown) > $(POWER_FAULT)/check.log 2>&1; then \
	  echo "FAIL  the power breakdown passed a register at a thousand times its power"; exit 1; fi
	@grep '^FAIL  total ' $(POWER_FAULT)/check.log \
	  && echo "pass  the power breakdown failed on a register at a thousand times its power"

# Power of a routed tile of the flow on the activity of the tile's last
# sign-off power run, for comparing layouts before their own sign-off
# (ESTIMATE_RESULTS, a tile results folder with 6_final.def and .spef)
ESTIMATE_RESULTS ?= $(CHECKS_TILE_RESULTS)
ESTIMATE_SIGNOFF ?= build/signoff/$(TILE_SIGNOFF)
.PHONY: power-estimate
power-estimate:
	DEF=$(ESTIMATE_RESULTS)/6_final.def SPEF=$(ESTIMATE_RESULTS)/6_final.spef \
	  ACTIVITY=$(ESTIMATE_SIGNOFF)/activity/activity.tcl PORTS=$(ESTIMATE_SIGNOFF)/power/ports.sdc \
	  $(OPENROAD) -no_splash -threads 3 -exit scripts/power_estimate.tcl | grep -E '^(FAIL|total| )|cells'

# Hand-off views
# The committed constraints of a level and mode, in a recipe's shell:
# release 2.0's functional constraints and the shift constraints that both
# speed grades share. The hand-off names them LEVEL_MODE.sdc.
level_sdc = constraints/$(1)$$(test $(2) = func && echo '$(SDC_FUNC_SUFFIX)')_$(2).sdc
# The IR reports come from the last sign-off run of each level, and the
# manifest script refuses them unless that run read the GDS handed over. The
# results folder, layout stamp and sign-off run of a level can be named on the
# command line, for a layout that another variant of the flow built.
HANDOFF := build/handoff
HANDOFF_LOGS = $(HANDOFF)-logs
HANDOFF_LEVELS := parse_stage parser
HANDOFF_NETS := VDD VSS
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_THREADS := 4
SIGNOFF_RESULTS := build/signoff
HANDOFF_RESULTS_parse_stage ?= $(CHECKS_TILE_RESULTS)
HANDOFF_RESULTS_parser ?= $(CHECKS_TOP_RESULTS)
HANDOFF_STAMP_parse_stage ?= build/$(RELEASE_TILE)/spares.done
HANDOFF_STAMP_parser ?= build/$(RELEASE_TOP)/spares.done
HANDOFF_SIGNOFF_parse_stage ?= $(TILE_SIGNOFF)
HANDOFF_SIGNOFF_parser ?= $(TOP_SIGNOFF)
HANDOFF_FEED_POINTS ?= signoff/$(TOP_SIGNOFF).toml

.PHONY: $(addprefix handoff-views-,$(HANDOFF_LEVELS)) $(addprefix handoff-reports-,$(HANDOFF_LEVELS))
handoff: layout-lp
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	$(MAKE) -j1 $(addprefix handoff-views-,$(HANDOFF_LEVELS)) $(addprefix handoff-reports-,$(HANDOFF_LEVELS))
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF) --levels $(HANDOFF_LEVELS) --nets $(HANDOFF_NETS) \
	  $(foreach level,$(HANDOFF_LEVELS),--stamp $(level)=$(HANDOFF_STAMP_$(level))) --bumps parser

# The commit in a level's layout stamp, with the count of files that differed
# from it, for the headers of the written views
handoff_run = $$(stamp=$(HANDOFF_STAMP_$(1)); commit=$$(head -n 1 $$stamp); changed=$$(tail -n +2 $$stamp | grep -c .); \
  echo $${commit:+commit $$commit$$(test $$changed -eq 0 || echo " with $$changed changed files")})

# Views of one level
# Each constraints file is also written plain for every corner, with the
# reference arrival of its port budgets fixed as sign-off's parasitics of that
# corner give it, and read back in a fresh timer session that must report
# nothing.
$(addprefix handoff-views-,$(HANDOFF_LEVELS)): handoff-views-%:
	@test -f $(HANDOFF_STAMP_$*) || { echo "No layout stamp $(HANDOFF_STAMP_$*)"; exit 1; }
	mkdir -p $(HANDOFF)/$*/scan $(HANDOFF_LOGS)
	cp -p $(HANDOFF_RESULTS_$*)/6_final.gds $(HANDOFF)/$*/$*.gds
	cp -p $(HANDOFF_RESULTS_$*)/6_final.odb $(HANDOFF)/$*/$*.odb
	cp -p $(addprefix $(HANDOFF_RESULTS_$*)/$*,.lef _slow.lib _typ.lib _fast.lib) $(HANDOFF)/$*/
	cp -p $(HANDOFF_RESULTS_$*)/6_final.v $(HANDOFF)/$*/$*.v
	cp -p $(HANDOFF_RESULTS_$*)/6_final.spef $(HANDOFF)/$*/$*.spef
	for mode in $(HANDOFF_MODES); do cp -p $(call level_sdc,$*,$$mode) $(HANDOFF)/$*/$*_$$mode.sdc || exit 1; done
	set -e; for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  plain=$*_$${mode}_$${corner/typical/typ}; \
	  tag=$$(case $$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac); \
	  LEVEL=$* CORNER=$$corner RESULTS=$(HANDOFF_RESULTS_$*) TILE_RESULTS=$(HANDOFF_RESULTS_parse_stage) \
	    SPEF=$(SIGNOFF_RESULTS)/$(HANDOFF_SIGNOFF_$*)/parasitics/$$tag.spef \
	    SDC=$(call level_sdc,$*,$$mode) OUT=$(HANDOFF)/$*/$$plain.sdc RUN="$(call handoff_run,$*)" \
	    $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc.tcl \
	    > $(HANDOFF_LOGS)/$$plain.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/$$plain.log; exit 1; }; \
	  grep '^wrote' $(HANDOFF_LOGS)/$$plain.log; \
	  LEVEL=$* CORNER=$$corner NETLIST=$(HANDOFF)/$*/$*.v SDC=$(HANDOFF)/$*/$$plain.sdc \
	    TILE_LIB=$(HANDOFF_RESULTS_parse_stage)/parse_stage_$${corner/typical/typ}.lib \
	    sta -no_init -no_splash -exit scripts/check_plain_sdc.tcl > $(HANDOFF_LOGS)/$$plain.check.log 2>&1 \
	    || { grep -A10 '^FAIL' $(HANDOFF_LOGS)/$$plain.check.log || tail -5 $(HANDOFF_LOGS)/$$plain.check.log; exit 1; }; \
	  grep '^pass' $(HANDOFF_LOGS)/$$plain.check.log; \
	done; done
	$(PYTHON) scripts/scan_tables.py $* $(HANDOFF_RESULTS_$*) $(HANDOFF)/$*/scan \
	  --tile-results $(HANDOFF_RESULTS_parse_stage) --run "$(call handoff_run,$*)"
	$(if $(filter parser,$*),$(PYTHON) scripts/bump_map.py $(HANDOFF_RESULTS_$*) $(HANDOFF)/$*/$*_bumps.csv \
	  --signoff-config $(HANDOFF_FEED_POINTS) --run "$(call handoff_run,$*)")

$(addprefix handoff-reports-,$(HANDOFF_LEVELS)): handoff-reports-%:
	@test -s $(SIGNOFF_RESULTS)/$(HANDOFF_SIGNOFF_$*)/report.json || \
	  { echo "No sign-off report $(SIGNOFF_RESULTS)/$(HANDOFF_SIGNOFF_$*)/report.json: run make signoff."; exit 1; }
	mkdir -p $(HANDOFF)/$*/signoff/ir
	cp -p $(SIGNOFF_RESULTS)/$(HANDOFF_SIGNOFF_$*)/report.json $(HANDOFF)/$*/signoff/
	cp -p $(foreach net,$(HANDOFF_NETS),$(SIGNOFF_RESULTS)/$(HANDOFF_SIGNOFF_$*)/ir/$(net).voltage.csv) $(HANDOFF)/$*/signoff/ir/

# The plain constraints against the committed ones: every port's setup and
# hold slack, both modes at SS and FF, on the handed-over netlist of each
# level and the parasitics that sign-off extracted, from which the plain files
# took their reference arrivals. The top's splitter ports are left out,
# because their plain budgets count as the interface specification defines
# them and no longer as sign-off reads them, and so is clk, whose slack is
# that of every path that it launches, the result outputs' included.
HANDOFF_COMPARE_CORNERS := slow fast
HANDOFF_LEFT_OUT := win_* res_* clk
.PHONY: check-handoff check-handoff-sdc check-handoff-splitter check-handoff-fault
check-handoff-sdc:
	@mkdir -p $(HANDOFF_LOGS)/compare
	@failed=0; declare -A signoff_runs=($(foreach level,$(HANDOFF_LEVELS),[$(level)]=$(HANDOFF_SIGNOFF_$(level)))); \
	for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_COMPARE_CORNERS); do \
	  case=$${level}_$${mode}_$${corner}; \
	  exclude=(); test $$level != parser || exclude=($(foreach port,$(HANDOFF_LEFT_OUT),--exclude '$(port)')); \
	  for source in committed:$(call level_sdc,$$level,$$mode) handoff:$(HANDOFF)/$$level/$$case.sdc; do \
	    log=$(HANDOFF_LOGS)/compare/$$case.$${source%%:*}; \
	    LEVEL=$$level CORNER=$$corner RESULTS=$(HANDOFF)/$$level TILE_RESULTS=$(HANDOFF)/parse_stage \
	      NETLIST=$(HANDOFF)/$$level/$$level.v TIMING_SDC=$${source#*:} \
	      SPEF=$(SIGNOFF_RESULTS)/$${signoff_runs[$$level]}/parasitics/$(call handoff_tag,$$corner).spef \
	      OUT=$$log.tsv $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/port_slacks.tcl \
	      > $$log.log 2>&1 || { echo "FAIL  port slacks under $${source#*:}, log $$log.log"; tail -3 $$log.log; }; \
	  done; \
	  $(PYTHON) scripts/compare_port_slacks.py $(HANDOFF_LOGS)/compare/$$case.committed.tsv \
	    $(HANDOFF_LOGS)/compare/$$case.handoff.tsv --label "$$level $$mode $$corner" "$${exclude[@]}" \
	    || failed=$$((failed + 1)); \
	done; done; done; \
	echo "plain constraints: $$failed comparisons failed"; test $$failed -eq 0

# The top's splitter ports under its plain constraints against the flat-timing
# check, which counts their budgets in the same way: the worst setup and hold
# slack of each port group, both modes at SS and FF, timed flat on the
# netlists handed over and sign-off's parasitics. The flat check's figures come
# from its last run (make check-flat-timing), which must have timed the same
# files. Both count from a reference register of their own, so the slacks are
# compared after the difference of the two reference arrivals.
HANDOFF_FLAT_FIGURES ?= $(CHECKS_DIR)/flat_timing
handoff_tag = $$(test $(1) = slow && echo SS || echo FF)
handoff_flat_files = $(2)TOP_NETLIST=$(HANDOFF)/parser/parser.v $(2)TILE_NETLIST=$(HANDOFF)/parse_stage/parse_stage.v \
  $(2)TOP_SPEF=$(SIGNOFF_RESULTS)/$(HANDOFF_SIGNOFF_parser)/parasitics/$(call handoff_tag,$(1)).spef \
  $(2)TILE_SPEF=$(SIGNOFF_RESULTS)/$(HANDOFF_SIGNOFF_parse_stage)/parasitics/$(call handoff_tag,$(1)).spef
handoff_splitter_slacks = rm -f $(3).tsv; LEVEL=parser CORNER=$(1) $(call handoff_flat_files,$(1)) TIMING_SDC=$(2) OUT=$(3).tsv \
  TIMER_SETUP=$(TIMER_SETUP) $(TIMING_EXE) -threads $(HANDOFF_THREADS) -exit scripts/splitter_slacks.tcl > $(3).log 2>&1 \
  || { echo "FAIL  splitter slacks under $(2), log $(3).log"; tail -3 $(3).log; }
handoff_splitter_compare = $(PYTHON) scripts/compare_splitter_slacks.py $(3).tsv $(HANDOFF_FLAT_FIGURES)/$(1)_$(2).tsv \
  --plain-sdc $(4) --mode $(1) --corner $(2) --label "parser $(1) $(2)" \
  $(call handoff_flat_files,$(2),--same=) --same=TIMING_SDC=$(call level_sdc,parser,$(1))
check-handoff-splitter:
	@mkdir -p $(HANDOFF_LOGS)/splitter
	@failed=0; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_COMPARE_CORNERS); do \
	  $(call handoff_splitter_slacks,$$corner,$(HANDOFF)/parser/parser_$${mode}_$$corner.sdc,$(HANDOFF_LOGS)/splitter/$${mode}_$$corner); \
	  $(call handoff_splitter_compare,$${mode},$$corner,$(HANDOFF_LOGS)/splitter/$${mode}_$$corner,$(HANDOFF)/parser/parser_$${mode}_$$corner.sdc) \
	    || failed=$$((failed + 1)); \
	done; done; \
	echo "splitter ports: $$failed comparisons failed"; test $$failed -eq 0

# Both comparisons and the negative tests on the views that make handoff
# wrote, and the insertion delay that the integration notes state against the
# layout's
check-handoff:
	$(MAKE) -j1 -k check-handoff-sdc check-handoff-splitter check-handoff-fault check-insertion-delay \
	  check-insertion-delay-fault

# Negative tests: the reading check must fail on the committed constraints,
# which source sign-off's procedures, the comparison with the committed files
# on the top's plain SS constraints with the ring outputs' budget cleared, the
# comparison with the flat check on the same file with the result outputs'
# budget taken without the reference arrival, the scan tables on a chain
# whose first scan input is tied low, the bump map on a feed point moved off
# its strap, the manifest on a hand-off with a view missing, and the manifest
# written in a clone of the commit with README.md changed after it, which it
# must list.
check-handoff-fault:
	mkdir -p $(HANDOFF_LOGS)/fault
	@if LEVEL=parse_stage CORNER=slow NETLIST=$(HANDOFF)/parse_stage/parse_stage.v SDC=$(call level_sdc,parse_stage,func) \
	  sta -no_init -no_splash -exit scripts/check_plain_sdc.tcl > $(HANDOFF_LOGS)/fault/sdc.log 2>&1; then \
	  echo "FAIL  the reading check passed the committed constraints"; exit 1; fi
	@grep -A1 '^FAIL' $(HANDOFF_LOGS)/fault/sdc.log && echo "pass  the reading check failed on sign-off's procedures"
	$(PYTHON) scripts/plant_fault.py $(HANDOFF)/parser/parser_func_slow.sdc $(HANDOFF_LOGS)/fault/parser_func_slow.sdc \
	  '^(set_output_delay -clock ring_clk -max )\S+( \[get_ports \{ring_out_ctl)' '\g<1>0\2'
	set -e; for source in committed:$(call level_sdc,parser,func) handoff:$(HANDOFF_LOGS)/fault/parser_func_slow.sdc; do \
	  LEVEL=parser CORNER=slow RESULTS=$(HANDOFF)/parser TILE_RESULTS=$(HANDOFF)/parse_stage \
	    NETLIST=$(HANDOFF)/parser/parser.v SPEF=$(SIGNOFF_RESULTS)/$(HANDOFF_SIGNOFF_parser)/parasitics/SS.spef \
	    TIMING_SDC=$${source#*:} OUT=$(HANDOFF_LOGS)/fault/$${source%%:*}.tsv $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) \
	    -exit scripts/port_slacks.tcl > $(HANDOFF_LOGS)/fault/$${source%%:*}.log 2>&1; \
	done
	@if $(PYTHON) scripts/compare_port_slacks.py $(HANDOFF_LOGS)/fault/committed.tsv $(HANDOFF_LOGS)/fault/handoff.tsv \
	  --label "parser func slow" $(foreach port,$(HANDOFF_LEFT_OUT),--exclude '$(port)') \
	  > $(HANDOFF_LOGS)/fault/compare.log 2>&1; then \
	  echo "FAIL  the comparison passed a changed budget"; exit 1; fi
	@grep -m2 '^FAIL  group ring_out' $(HANDOFF_LOGS)/fault/compare.log && echo "pass  the comparison failed on the changed budget"
	$(PYTHON) scripts/plant_fault.py $(HANDOFF)/parser/parser_func_slow.sdc $(HANDOFF_LOGS)/fault/splitter/parser_func_slow.sdc \
	  '^(set_output_delay -clock clk -max )\S+( \[get_ports \{res_valid)' '\g<1>441\2'
	@$(call handoff_splitter_slacks,slow,$(HANDOFF_LOGS)/fault/splitter/parser_func_slow.sdc,$(HANDOFF_LOGS)/fault/splitter/func_slow); \
	if $(call handoff_splitter_compare,func,slow,$(HANDOFF_LOGS)/fault/splitter/func_slow,$(HANDOFF_LOGS)/fault/splitter/parser_func_slow.sdc) \
	  > $(HANDOFF_LOGS)/fault/splitter/compare.log 2>&1; then \
	  echo "FAIL  the splitter comparison passed a changed budget"; exit 1; fi
	@grep '^FAIL  results setup' $(HANDOFF_LOGS)/fault/splitter/compare.log \
	  && echo "pass  the splitter comparison failed on the changed budget"
	mkdir -p $(HANDOFF_LOGS)/fault/scan
	cp -p $(HANDOFF_RESULTS_parse_stage)/scan_chains.tsv $(HANDOFF_LOGS)/fault/scan/
	$(PYTHON) scripts/plant_fault.py $(HANDOFF_RESULTS_parse_stage)/6_final.v $(HANDOFF_LOGS)/fault/scan/6_final.v \
	  '\.SI\([^)]*\)' ".SI(1'b0)"
	@if $(PYTHON) scripts/scan_tables.py parse_stage $(HANDOFF_LOGS)/fault/scan $(HANDOFF_LOGS)/fault/scan/tables \
	  > $(HANDOFF_LOGS)/fault/scan.log 2>&1; then echo "FAIL  the scan tables passed a broken chain"; exit 1; fi
	@grep 'reaches 0 scan elements' $(HANDOFF_LOGS)/fault/scan.log && echo "pass  the scan tables failed on the broken chain"
	$(PYTHON) scripts/plant_fault.py $(HANDOFF_FEED_POINTS) $(HANDOFF_LOGS)/fault/feed_points.toml \
	  '^  \["M9", ([0-9.]+), ([0-9.]+)\],' '  ["M9", \1, 0.5],'
	@if $(PYTHON) scripts/bump_map.py $(HANDOFF_RESULTS_parser) $(HANDOFF_LOGS)/fault/bumps.csv \
	  --signoff-config $(HANDOFF_LOGS)/fault/feed_points.toml > $(HANDOFF_LOGS)/fault/bumps.log 2>&1; then \
	  echo "FAIL  the bump map passed a moved feed point"; exit 1; fi
	@grep '^FAIL' $(HANDOFF_LOGS)/fault/bumps.log && echo "pass  the bump map failed on the moved feed point"
	rm -rf $(HANDOFF_LOGS)/fault/handoff && cp -al $(HANDOFF) $(HANDOFF_LOGS)/fault/handoff
	rm $(HANDOFF_LOGS)/fault/handoff/$(lastword $(HANDOFF_LEVELS))/scan/$(lastword $(HANDOFF_LEVELS))_scan.def
	@if $(PYTHON) scripts/handoff_manifest.py $(HANDOFF_LOGS)/fault/handoff --levels $(HANDOFF_LEVELS) \
	  --nets $(HANDOFF_NETS) $(foreach level,$(HANDOFF_LEVELS),--stamp $(level)=$(HANDOFF_STAMP_$(level))) --bumps parser \
	  > $(HANDOFF_LOGS)/fault/manifest.log 2>&1; then echo "FAIL  the manifest passed a missing view"; exit 1; fi
	@grep '^missing  $(lastword $(HANDOFF_LEVELS))/scan/$(lastword $(HANDOFF_LEVELS))_scan.def' $(HANDOFF_LOGS)/fault/manifest.log \
	  && echo "pass  the manifest failed on the missing view"
	rm -rf $(HANDOFF_LOGS)/fault/checkout $(HANDOFF_LOGS)/fault/changed
	git clone -q --shared . $(HANDOFF_LOGS)/fault/checkout
	echo "A line added after the commit" >> $(HANDOFF_LOGS)/fault/checkout/README.md
	cp -al $(HANDOFF) $(HANDOFF_LOGS)/fault/changed
	cd $(HANDOFF_LOGS)/fault/checkout && $(PYTHON) $(abspath scripts/handoff_manifest.py) $(abspath $(HANDOFF_LOGS)/fault/changed) \
	  --levels $(HANDOFF_LEVELS) --nets $(HANDOFF_NETS) \
	  $(foreach level,$(HANDOFF_LEVELS),--stamp $(level)=$(abspath $(HANDOFF_STAMP_$(level)))) --bumps parser \
	  > $(abspath $(HANDOFF_LOGS)/fault/changed.log) 2>&1
	@grep -x '# checkout [0-9a-f]\{40\}, 1 file differs from it' $(HANDOFF_LOGS)/fault/changed/MANIFEST.tsv \
	  && grep -x '#    M README.md' $(HANDOFF_LOGS)/fault/changed/MANIFEST.tsv \
	  && echo "pass  the manifest listed the file changed after the commit" \
	  || { echo "FAIL  the manifest did not list README.md, changed after the commit"; exit 1; }

# Reference model, as frozen for release 1.0 and with every patch of eco/.
# The copies of releases 1.1 to 1.3 carry their patches' tests of the
# snapshot across a core reset, which only the counter snapshot's mend meets.
model-test: build/g155/src/design.json
	$(PYTHON) -m pytest -q model
	cd build/g155/src && $(PYTHON) -m pytest -q model

# Floorplan and scan targets of the placed levels
# The checked release's levels (2.1 unless told otherwise). The tile's
# outline is release 1.3's, set explicitly, and its starting utilization is
# measured on the floorplan against the plan's 61% to 63%.
check-floorplan-tile:
	set -o pipefail; CHECK_ARGS="parse_stage $(REL_TILE_RESULTS)/3_place.def flow/$(RELEASE_TILE)/config.mk --chains \
	  --utilization 61:63 --floorplan-def=$(REL_TILE_RESULTS)/2_floorplan.def" \
	  $(OPENROAD) -python -exit scripts/check_floorplan.py 2>&1 | grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components'
check-floorplan-top:
	set -o pipefail; CHECK_ARGS="parser $(REL_TOP_RESULTS)/3_place.def flow/$(RELEASE_TOP)/config.mk --lef $(REL_TILE_FINAL)/parse_stage.lef" \
	  $(OPENROAD) -python -exit scripts/check_floorplan.py 2>&1 | grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components'
check-floorplan: check-floorplan-tile check-floorplan-top

# Design review figures of the routed tile: worst setup slack of each
# pipeline cycle at SS, the table's and rotator's extent, and global-route
# congestion over the rotator
TILE_REPORTS := build/parse_stage/flow/reports/asap7/parse_stage/base
.PHONY: review-tile
review-tile:
	TIMING_SDC=constraints/parse_stage_func.sdc TILE_NETLIST=$(TILE_RESULTS)/6_final.v TIMER_SETUP=/dev/null \
	  TILE_SPEF=$(TILE_RESULTS)/6_final.spef sta -no_init -no_splash -threads 3 -exit scripts/cycle_slack.tcl \
	  | grep -E '^(Setup|cycle|R1|FAIL)'
	$(PYTHON) scripts/tile_regions.py $(TILE_RESULTS)/6_final.def $(TILE_REPORTS)/5_1_grt.routing.csv

# Layout pictures of both routed levels for the documents, without the
# supply straps, of the ECO's region with the patch's cells highlighted, and
# of release 1.3's fix with its spares, the AND gates of counter 4's tree and
# the changed nets, drawn by OpenROAD's GUI from the final DEF and reduced to
# 64 colours.
METAL_PICTURE_GATES := u_aligner._08057_ u_aligner._08056_
picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1)/6_final.def PICTURE_LEFS="$(3)" PICTURE_WIDTH=$(4) \
  PICTURE_PNG=$(2) $(OPENROAD) -exit scripts/layout_picture.tcl > $(2:.png=.log) 2>&1 || { tail $(2:.png=.log); exit 1; }; \
  convert $(2) -colors 64 $(2)
# Pictures of the checked release: both routed levels, their spares, and the
# static drop of each rail at sign-off (make signoff first), each level's maps
# on the colour scale of release 1.0's (0 to 4.3 mV in the tile, 0 to 6 mV at
# the top; points above it take its top colour), so that releases and rails
# compare
IR_MAP_TOP_MV_parse_stage_g155 := 4.3
IR_MAP_TOP_MV_parser_g155 := 6
IR_MAP_TOP_MV_parse_stage_g155_lp := 4.3
IR_MAP_TOP_MV_parser_g155_lp := 6
ir_map = $(PYTHON) scripts/ir_map.py $(SIGNOFF_RESULTS)/$(1)/ir/$(2).voltage.csv build/pictures/$(3)_ir_$(2).png \
  --net $(2) $(if $(filter VSS,$(2)),--ground) --top-mv $(IR_MAP_TOP_MV_$(3)) --title "$(4), $(2), 1.55 GHz speed grade"
.PHONY: pictures
pictures:
	mkdir -p build/pictures
	$(call picture,$(CHECKS_TILE_RESULTS),build/pictures/$(RELEASE_TILE)_layout.png,,400)
	$(call picture,$(CHECKS_TOP_RESULTS),build/pictures/$(RELEASE_TOP)_layout.png,$(REL_TILE_FINAL)/parse_stage.lef,1600)
	$(PYTHON) scripts/spares_picture.py $(CHECKS_TILE_RESULTS)/6_final.def build/pictures/$(RELEASE_TILE)_spares.png \
	  --lef-dir $(KIT_LEF) --small $(SPARES_SMALL) --pixels-per-um 5 --title "Tile spares, release $(RELEASE_NAME)"
	$(PYTHON) scripts/spares_picture.py $(CHECKS_TOP_RESULTS)/6_final.def build/pictures/$(RELEASE_TOP)_spares.png \
	  --lef-dir $(KIT_LEF) --lef $(REL_TILE_FINAL)/parse_stage.lef --pixels-per-um 2.5 --title "Top spares, release $(RELEASE_NAME)"
	$(call ir_map,$(TILE_SIGNOFF),VDD,$(RELEASE_TILE),Tile)
	$(call ir_map,$(TILE_SIGNOFF),VSS,$(RELEASE_TILE),Tile)
	$(call ir_map,$(TOP_SIGNOFF),VDD,$(RELEASE_TOP),Top)
	$(call ir_map,$(TOP_SIGNOFF),VSS,$(RELEASE_TOP),Top)

# Pictures of release 1.3's layouts, as its record shows them
.PHONY: pictures-1.3
pictures-1.3:
	mkdir -p build/pictures
	$(call picture,$(SPARES_TILE_RESULTS),build/pictures/parse_stage_layout.png,,400)
	$(call picture,$(METAL_RESULTS),build/pictures/parser_layout.png,$(TILE_RESULTS)/parse_stage.lef,1600)
	$(PYTHON) scripts/spares_picture.py $(SPARES_TILE_RESULTS)/6_final.def build/pictures/parse_stage_spares.png \
	  --lef-dir $(KIT_LEF) --small $(SPARES_SMALL) --pixels-per-um 5 --title "Tile spares, release 1.2"
	$(PYTHON) scripts/spares_picture.py $(METAL_RESULTS)/6_final.def build/pictures/parser_spares.png \
	  --lef-dir $(KIT_LEF) --lef $(TILE_RESULTS)/parse_stage.lef --pixels-per-um 2.5 --title "Top spares, release 1.3"
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(METAL_RESULTS)/6_final.def PICTURE_LEFS=$(TILE_RESULTS)/parse_stage.lef \
	  PICTURE_NETS=$(METAL_RESULTS)/7_changed_nets.txt PICTURE_GATES="$(METAL_PICTURE_GATES)" \
	  PICTURE_SPARES="$$(grep -v '^#' $(dir $(METAL_PATCH))fix.tsv | tail -n +2 | cut -f1 | tr '\n' ' ')" \
	  PICTURE_PNG=build/pictures/parser_fix_region.png $(OPENROAD) -exit scripts/fix_picture.tcl \
	  > build/pictures/parser_fix_region.log 2>&1 || { tail build/pictures/parser_fix_region.log; exit 1; }
	grep 'cells and' build/pictures/parser_fix_region.log
	convert build/pictures/parser_fix_region.png -colors 64 build/pictures/parser_fix_region.png
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(METAL_RESULTS)/6_final.def PICTURE_LEFS=$(TILE_RESULTS)/parse_stage.lef \
	  PICTURE_PREFIX=eco_ PICTURE_PNG=build/pictures/parser_eco_region.png $(OPENROAD) -exit scripts/eco_picture.tcl \
	  > build/pictures/parser_eco_region.log 2>&1 || { tail build/pictures/parser_eco_region.log; exit 1; }
	grep 'cells in' build/pictures/parser_eco_region.log
	convert build/pictures/parser_eco_region.png -colors 64 build/pictures/parser_eco_region.png

# Sign-off of both levels, tile first, then the hand-off
# The project's own checks run after the command, whatever its verdict, so
# that every miss is seen, and the hand-off is written from the routed
# databases even after a miss. The target fails if any step failed.
SIGNOFF_LEVELS := $(TILE_SIGNOFF) $(TOP_SIGNOFF)
.PHONY: $(addprefix signoff-,$(SIGNOFF_LEVELS))
$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --record

# Release 2.1 is judged against release 1.3's outline and pins, so release
# 1.3's layouts are rebuilt first (make layout, from release 1.0's frozen
# files). Release 1.3's own checks run from its commit, and release 2.0's
# layouts are made with make layout-g155.
signoff: layout layout-lp build/g155/src/design.json synth-g155
	$(MAKE) -j1 -k $(addprefix signoff-,$(SIGNOFF_LEVELS)) check-floorplan check-floorplan-fault check-scan-shift \
	  check-xprop check-flat-timing check-level-figures check-margins-21 check-margins-21-fault \
	  check-spares-g155 check-spares-fault check-feed-points power-breakdown power-breakdown-fault \
	  check-counter-split check-counter-split-fault; \
	  status=$$?; \
	$(MAKE) handoff || status=1; \
	$(MAKE) check-handoff || status=1; \
	exit $$status

# Continuous integration: the README's test command
# The function checks need neither synthesis nor layout, so they run beside
# the flow in a lane of their own. Once the tile is laid out, its checks take
# a third lane while the top's layouts and checks go on in the second. Two
# sign-off runs of five cores and the flow's four fit the machine. Nested
# makes run -j1 to keep the flow's stages in sequence. Each step writes its
# own log under build/ci, and a failing step prints its log.
CI_OUT := build/ci
CI_CORES := 5
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
CI_TILE_LAYOUT_CHECKS := constrained,sdc,grid,routing,slack,frozen
CI_TOP_LAYOUT_CHECKS := constrained,sdc,macros,grid,routing,slack,frozen
ci_step = @mkdir -p $(CI_OUT); start=$$SECONDS; \
  if { $(2); } > $(CI_OUT)/$(1).log 2>&1; then echo "pass  $(1), $$(( (SECONDS - start) / 60 )) min"; \
  else echo "FAIL  $(1) after $$(( (SECONDS - start) / 60 )) min, log $(CI_OUT)/$(1).log:"; cat $(CI_OUT)/$(1).log; exit 1; fi

.PHONY: ci-function ci-flow ci-top ci-tile-checks
ci:
	rm -f $(CI_OUT)/*.log
	$(MAKE) --no-print-directory build/eco/src/design.json build/spares/src/design.json build/metal/src/design.json \
	  build/g155/src/design.json
	$(MAKE) --no-print-directory -k -j3 ci-function ci-top ci-tile-checks

ci-function:
	$(call ci_step,model_test,$(MAKE) -j1 model-test)
	$(call ci_step,counter_split,$(MAKE) -j1 check-counter-split check-counter-split-fault)
	$(call ci_step,tile_function,$(SIGNOFF) run signoff/$(TILE_SIGNOFF).toml --only $(CI_FUNCTION_CHECKS) \
	  -j $(CI_CORES) --out $(CI_OUT)/tile_function)
	$(call ci_step,top_function,$(SIGNOFF) run signoff/$(TOP_SIGNOFF).toml --only $(CI_FUNCTION_CHECKS) \
	  -j $(CI_CORES) --out $(CI_OUT)/top_function)

# Release 2.1's tile is held to release 1.3's tile outline and pins, so the
# tile of releases 1.0 and 1.2 is laid out before it; the top's lane lays out
# the rest of releases 1.0 to 1.3 for the top's frozen check.
ci-flow:
	$(call ci_step,synth,$(MAKE) -j1 synth synth-g155 equivalence equivalence-g155)
	$(call ci_step,tile_flow,$(MAKE) -j1 layout-spares-tile layout-lp-tile)

ci-top: ci-flow
	$(call ci_step,top_flow,$(MAKE) -j1 layout layout-lp)
	$(call ci_step,top_early,$(SIGNOFF) run signoff/$(TOP_SIGNOFF).toml --early $(REL_TOP_FINAL)/7_2_ties.def \
	  -j $(CI_CORES) --out $(CI_OUT)/top_early)
	$(call ci_step,top_layout,$(SIGNOFF) run signoff/$(TOP_SIGNOFF).toml --only $(CI_TOP_LAYOUT_CHECKS) \
	  -j $(CI_CORES) --out $(CI_OUT)/top_layout)
	$(call ci_step,top_routed,$(MAKE) -j1 equivalence-routed-g155-top check-floorplan-top check-spares-g155)

ci-tile-checks: ci-flow
	$(call ci_step,tile_early,$(SIGNOFF) run signoff/$(TILE_SIGNOFF).toml --early $(REL_TILE_FINAL)/7_2_ties.def \
	  -j $(CI_CORES) --out $(CI_OUT)/tile_early)
	$(call ci_step,tile_layout,$(SIGNOFF) run signoff/$(TILE_SIGNOFF).toml --only $(CI_TILE_LAYOUT_CHECKS) \
	  -j $(CI_CORES) --out $(CI_OUT)/tile_layout)
	$(call ci_step,tile_routed,$(MAKE) -j1 equivalence-routed-g155-tile check-floorplan-tile check-floorplan-fault)

test: ci

# Planted faults on the checked release's tile: out_valid's pin moved 0.5 um off
# in_valid's height, and the floorplan with every second row removed, which
# doubles its utilization. Each must fail.
check-floorplan-fault:
	mkdir -p build/checks/floorplan_fault
	$(PYTHON) scripts/plant_fault.py $(REL_TILE_RESULTS)/3_place.def build/checks/floorplan_fault/3_place.def \
	  '\+ FIXED \( 52230 94812 \)' '+ FIXED ( 52230 95312 )' --section '^    - out_valid ' --holding 'out_valid'
	if CHECK_ARGS="parse_stage build/checks/floorplan_fault/3_place.def flow/$(RELEASE_TILE)/config.mk \
	  --utilization 61:63 --floorplan-def=$(REL_TILE_RESULTS)/2_floorplan.def" \
	  $(OPENROAD) -python -exit scripts/check_floorplan.py > build/checks/floorplan_fault/check.log 2>&1; then \
	  echo "FAIL  the moved pin passed the floorplan check"; exit 1; fi
	grep 'FAIL  in/out pin heights' build/checks/floorplan_fault/check.log && echo "pass  the floorplan check failed on the moved pin"
	$(PYTHON) scripts/plant_fault.py $(REL_TILE_RESULTS)/2_floorplan.def build/checks/floorplan_fault/2_floorplan.def \
	  '^ROW ROW_[0-9]*[13579] .*$$' '' --count 0
	if CHECK_ARGS="parse_stage $(REL_TILE_RESULTS)/3_place.def flow/$(RELEASE_TILE)/config.mk \
	  --utilization 61:63 --floorplan-def=build/checks/floorplan_fault/2_floorplan.def" \
	  $(OPENROAD) -python -exit scripts/check_floorplan.py > build/checks/floorplan_fault/rows.log 2>&1; then \
	  echo "FAIL  half the rows passed the utilization check"; exit 1; fi
	grep 'FAIL  starting utilization' build/checks/floorplan_fault/rows.log \
	  && echo "pass  the floorplan check failed on the doubled utilization"

# Lost-reset mutants: each clock gate without its reset term, on a copy of
# the RTL, must fail one of the benches that cover resets behind gates.
# They run on the copy with every patch of eco/ unless told otherwise.
RESET_MUTANTS_RTL ?= build/g155/src/rtl
RESET_MUTANTS_DESIGN ?= build/g155/src/design.json
RESET_MUTANTS_OUT ?= build/checks/reset_mutants
.PHONY: check-reset-mutants
check-reset-mutants: $(CELL_MODELS) build/g155/src/design.json
	$(PYTHON) scripts/reset_mutants.py --rtl $(RESET_MUTANTS_RTL) --top-design $(RESET_MUTANTS_DESIGN) \
	  --out $(RESET_MUTANTS_OUT) --make "$(MAKE)"

# Feed points of the top's supply sources in its sign-off configuration:
# release 2.0's top by default; FEED_POINTS_TOML and FEED_POINTS_DEF name
# another configuration and floorplan (signoff/parser.toml with release 1.0's
# build/parser/flow/results/asap7/parser/base/2_floorplan.def).
FEED_POINTS_TOML ?= signoff/$(TOP_SIGNOFF).toml
FEED_POINTS_DEF ?= $(REL_TOP_RESULTS)/2_floorplan.def
.PHONY: feed-points check-feed-points
feed-points:
	$(PYTHON) scripts/feed_points.py $(FEED_POINTS_DEF) --toml $(FEED_POINTS_TOML)

# The block regenerated into a copy must equal the committed one.
check-feed-points:
	mkdir -p build/checks/feed_points
	$(PYTHON) scripts/feed_points.py $(FEED_POINTS_DEF) --toml $(FEED_POINTS_TOML) \
	  --out build/checks/feed_points/$(notdir $(FEED_POINTS_TOML))
	diff -u $(FEED_POINTS_TOML) build/checks/feed_points/$(notdir $(FEED_POINTS_TOML))
