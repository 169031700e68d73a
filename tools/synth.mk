# Synthesis (gatesyn) and equivalence (eqcheck) of both levels, included by the Makefile

SYNTH_THREADS ?= 4
SYNTH_LEVELS := parse_stage parser
SYNTH_INPUTS := tools/synth.tcl $(wildcard rtl/*/*.sv) $(wildcard constraints/*.sdc constraints/release_1.0/*.sdc)

.PHONY: synth eqcheck $(addprefix synth-,$(SYNTH_LEVELS)) $(addprefix eqcheck-,$(SYNTH_LEVELS))

synth: $(addprefix synth-,$(SYNTH_LEVELS))
eqcheck: $(addprefix eqcheck-,$(SYNTH_LEVELS))

# Release 1.0's levels, with the functional constraints that they were laid
# out with. ENTRIES=N sizes the tile's table for a trial, into a folder of its
# own.
define synth_level
synth-$(1): build/$(1)/synth/$(1).v

build/$(1)/synth/$(1).v: $$(call content_stamp,synth-$(1),$(SYNTH_INPUTS))
	mkdir -p $$(@D)
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SDC=constraints/release_1.0/$(1)_func.sdc gatesyn tools/synth.tcl $(1) $$(@D) \
	  > $$(@D)/synth.log 2>&1 \
	  || { tail -20 $$(@D)/synth.log; exit 1; }
	cat $$(@D)/counts.txt

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder above the netlist.
eqcheck-$(1): build/$(1)/synth/$(1).v
	cd "$$$$(realpath build/$(1))" && eqcheck --config synth/eqcheck.yaml
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))

.PHONY: synth-entries
synth-entries:
	test -n "$(ENTRIES)"
	mkdir -p build/parse_stage/synth/entries_$(ENTRIES)
	SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl parse_stage build/parse_stage/synth/entries_$(ENTRIES) $(ENTRIES) \
	  > build/parse_stage/synth/entries_$(ENTRIES)/synth.log 2>&1 \
	  || { tail -20 build/parse_stage/synth/entries_$(ENTRIES)/synth.log; exit 1; }
	cat build/parse_stage/synth/entries_$(ENTRIES)/counts.txt
