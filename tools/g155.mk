# Release 2.0, the 1.55 GHz speed grade (gatesyn, eqcheck), included by the
# Makefile: synthesis of both levels from the copy of release 1.3's sources
# in build/g155/src against the speed grade's functional constraints, and
# equivalence of the synthesized and routed netlists with that copy.
# make equivalence-g155, equivalence-routed-g155-tile and -top are the names
# that the Makefile uses.

G155_LEVELS := parse_stage parser

define g155_level
build/g155/$(1)/synth/$(1).v: $$(call content_stamp,g155-synth-$(1),$(G155_SOURCE_INPUTS) tools/synth.tcl \
  constraints/$(1)_g155_func.sdc)
	$$(MAKE) build/g155/src/design.json
	mkdir -p $$(@D)
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_RTL=build/g155/src/rtl SYNTH_SDC=constraints/$(1)_g155_func.sdc \
	  gatesyn tools/synth.tcl $(1) $$(@D) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	cat $$(@D)/counts.txt

.PHONY: eqcheck-g155-$(1)
eqcheck-g155-$(1): build/g155/$(1)/synth/$(1).v
	cd "$$$$(realpath build/g155/$(1))" && eqcheck --config synth/eqcheck.yaml
endef

$(foreach level,$(G155_LEVELS),$(eval $(call g155_level,$(level))))

.PHONY: synth-g155 equivalence-g155 equivalence-routed-g155-tile equivalence-routed-g155-top
synth-g155: $(foreach level,$(G155_LEVELS),build/g155/$(level)/synth/$(level).v)
equivalence-g155: $(addprefix eqcheck-g155-,$(G155_LEVELS))

# The routed proofs take synthesis's stages as hints. They prove the checked
# release's levels (REL_TILE_FINAL, REL_TOP_FINAL in the Makefile).
equivalence-routed-g155-tile: build/g155/src/design.json build/g155/parse_stage/synth/parse_stage.v
	$(PYTHON) tools/eqcheck_routed.py parse_stage $(REL_TILE_FINAL)/6_final.v \
	  build/g155/src/designs/parse_stage.json g155/routed_eq_tile build/g155/parse_stage/synth/stages

equivalence-routed-g155-top: build/g155/src/design.json build/g155/parser/synth/parser.v
	$(PYTHON) tools/eqcheck_routed.py parser $(REL_TOP_FINAL)/6_final.v \
	  build/g155/src/design.json g155/routed_eq_top build/g155/parser/synth/stages

# A planted fault in the checked release's routed tile, its first AND2 made an OR2,
# must not pass with the hints either.
.PHONY: equivalence-routed-g155-fault
equivalence-routed-g155-fault: build/g155/src/design.json build/g155/parse_stage/synth/parse_stage.v
	mkdir -p build/checks
	sed '0,/AND2x2_ASAP7_75t_L /s//OR2x2_ASAP7_75t_L /' $(REL_TILE_FINAL)/6_final.v > build/checks/tile_g155_fault.v
	cmp -s $(REL_TILE_FINAL)/6_final.v build/checks/tile_g155_fault.v && { echo "FAIL  no AND2 to plant the fault in"; exit 1; } || true
	if $(PYTHON) tools/eqcheck_routed.py parse_stage build/checks/tile_g155_fault.v \
	  build/g155/src/designs/parse_stage.json g155/routed_eq_tile_fault build/g155/parse_stage/synth/stages; then \
	  echo "FAIL  the planted fault passed the routed equivalence"; exit 1; fi
	@echo "pass  the routed equivalence failed on the planted fault"
