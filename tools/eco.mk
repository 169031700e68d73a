# ECO of the top (gatesyn, laypnr, eqcheck), included by the Makefile after
# the ECO's sources and patch: synthesis of the patched RTL, the layout
# stages on release 1.0's routed top, and their equivalence proofs.
# make pnr-parser-eco-STAGE, with STAGE one of patch place route repair fill
# final abstract, runs that stage alone from the last one's database.

ECO_FLOW_HOME := build/parser/flow
ECO_RESULTS := $(ECO_FLOW_HOME)/results/asap7/parser/eco
ECO_STAGES := patch place route repair fill final abstract

eco_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/parser_eco/config.mk) WORK_HOME=$(ECO_FLOW_HOME) FLOW_VARIANT=eco \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS)
eco_stage = $(eco_flow) run RUN_SCRIPT=$(abspath flow/parser_eco/$(1).tcl) RUN_LOG_NAME_STEM=7_$(1)
eco_def = $(eco_flow) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=$(1)_def \
  ODB_FILE=$(ECO_RESULTS)/$(1).odb DEF_FILE=$(ECO_RESULTS)/$(1).def

# Synthesis of the patched RTL
build/eco/synth/parser.v: build/eco/src/design.json tools/synth.tcl $(wildcard constraints/parser_*.sdc) \
  constraints/release_1.0/parser_func.sdc
	mkdir -p $(@D)
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_RTL=build/eco/src/rtl SYNTH_SDC=constraints/release_1.0/parser_func.sdc \
	  gatesyn tools/synth.tcl parser $(@D) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cat $(@D)/counts.txt

.PHONY: eqcheck-eco eqcheck-routed-eco
eqcheck-eco: build/eco/synth/parser.v
	cd "$$(realpath build/eco)" && eqcheck --config synth/eqcheck.yaml

eqcheck-routed-eco:
	$(PYTHON) tools/eqcheck_routed.py parser $(ECO_RESULTS)/6_final.v build/eco/src/design.json eco/routed_eq

# Layout stages
.PHONY: pnr-parser-eco $(addprefix pnr-parser-eco-,$(ECO_STAGES))
pnr-parser-eco-patch pnr-parser-eco-repair pnr-parser-eco-fill:
	$(call eco_stage,$(subst pnr-parser-eco-,,$@))

pnr-parser-eco-place:
	$(call eco_stage,place)
	$(call eco_def,7_2_place)

pnr-parser-eco-route:
	$(call eco_stage,route)

# The final report reads the constraints of release 1.0's routed top, and the
# scan chains keep their order and table.
pnr-parser-eco-final:
	cp $(ECO_RESULTS)/../base/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/../base/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(ECO_RESULTS)/../base/scan_chains.tsv $(ECO_RESULTS)/scan_chains.tsv
	$(eco_flow) do-6_report do-gds
	$(eco_flow) run RUN_SCRIPT=$(abspath flow/common/stage_report.tcl) RUN_LOG_NAME_STEM=6_final_report \
	  REPORT_STAGE=6_final
	QT_QPA_PLATFORM=offscreen $(eco_flow) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(abspath flow/common/save_images.tcl) RUN_LOG_NAME_STEM=6_final_images IMAGE_STAGE=6_final

pnr-parser-eco-abstract:
	$(eco_flow) run CORNERS=slow RUN_SCRIPT=$(abspath flow/common/write_abstract.tcl) \
	  RUN_LOG_NAME_STEM=abstract_slow ABSTRACT_LEF=1
	$(eco_flow) run CORNERS=typ RUN_SCRIPT=$(abspath flow/common/write_abstract.tcl) RUN_LOG_NAME_STEM=abstract_typ
	$(eco_flow) run CORNERS=fast RUN_SCRIPT=$(abspath flow/common/write_abstract.tcl) RUN_LOG_NAME_STEM=abstract_fast

pnr-parser-eco:
	mkdir -p $(ECO_RESULTS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(addprefix pnr-parser-eco-,$(ECO_STAGES))
