# Metal-only fix of release 1.3 (gatesyn, laypnr, eqcheck), included by the
# Makefile after release 1.2's spares: synthesis of the 1.3 RTL, the layout
# stages on release 1.2's routed top in the flow variant metal, and their
# equivalence proofs.
# make pnr-parser-metal-STAGE, with STAGE one of reconnect route fill final
# abstract, runs that stage alone from the last one's database.

METAL_FLOW_HOME := build/parser/flow
METAL_RESULTS := $(METAL_FLOW_HOME)/results/asap7/parser/metal
METAL_REPORTS := $(METAL_FLOW_HOME)/reports/asap7/parser/metal
METAL_STAGES := reconnect route fill final abstract

metal_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/parser_metal/config.mk) WORK_HOME=$(METAL_FLOW_HOME) FLOW_VARIANT=metal \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS)
metal_stage = $(metal_flow) run RUN_SCRIPT=$(abspath flow/metal/$(1).tcl) RUN_LOG_NAME_STEM=7_$(1)

# Synthesis of release 1.3's RTL, the reference of the fix's equivalence
build/metal/synth/parser.v: build/metal/src/design.json tools/synth.tcl $(wildcard constraints/parser_*.sdc) \
  constraints/release_1.0/parser_func.sdc
	mkdir -p $(@D)
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_RTL=build/metal/src/rtl SYNTH_SDC=constraints/release_1.0/parser_func.sdc \
	  gatesyn tools/synth.tcl parser $(@D) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cat $(@D)/counts.txt

.PHONY: eqcheck-metal eqcheck-routed-metal
eqcheck-metal: build/metal/synth/parser.v
	cd "$$(realpath build/metal)" && eqcheck --config synth/eqcheck.yaml

eqcheck-routed-metal: build/metal/src/design.json
	$(PYTHON) tools/eqcheck_routed.py parser $(METAL_RESULTS)/6_final.v build/metal/src/design.json metal/routed_eq

# Layout stages
.PHONY: pnr-parser-metal $(addprefix pnr-parser-metal-,$(METAL_STAGES))
pnr-parser-metal-reconnect:
	$(call metal_stage,reconnect) METAL_PATCH=$(abspath $(METAL_PATCH))
	$(metal_flow) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=7_1_reconnect_def \
	  ODB_FILE=$(METAL_RESULTS)/7_1_reconnect.odb DEF_FILE=$(METAL_RESULTS)/7_1_reconnect.def

# The scratch route's wiring of the changed nets goes into the patched DEF,
# which is then read back as the stage's database.
pnr-parser-metal-route:
	$(call metal_stage,route) METAL_ROUTE_HOOK=$(abspath tools/metal_route.tcl)
	$(PYTHON) scripts/splice_routes.py --patched $(METAL_RESULTS)/7_1_reconnect.def \
	  --routed $(METAL_RESULTS)/7_2_scratch.def --nets $(METAL_RESULTS)/7_changed_nets.txt \
	  --out $(METAL_RESULTS)/7_2_route.def
	$(call metal_stage,import)

pnr-parser-metal-fill:
	$(call metal_stage,fill)

# The final report reads the start's constraints, and the scan chains keep
# their order and table.
pnr-parser-metal-final:
	cp $(METAL_RESULTS)/../spares/6_final.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(METAL_RESULTS)/../spares/6_final.sdc $(METAL_RESULTS)/6_final.sdc
	cp $(METAL_RESULTS)/../spares/scan_chains.tsv $(METAL_RESULTS)/scan_chains.tsv
	$(metal_flow) do-6_report do-gds
	$(metal_flow) run RUN_SCRIPT=$(abspath flow/common/stage_report.tcl) RUN_LOG_NAME_STEM=6_final_report \
	  REPORT_STAGE=6_final
	QT_QPA_PLATFORM=offscreen $(metal_flow) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(abspath flow/common/save_images.tcl) RUN_LOG_NAME_STEM=6_final_images IMAGE_STAGE=6_final

pnr-parser-metal-abstract:
	$(metal_flow) run CORNERS=slow RUN_SCRIPT=$(abspath flow/common/write_abstract.tcl) \
	  RUN_LOG_NAME_STEM=abstract_slow ABSTRACT_LEF=1
	$(metal_flow) run CORNERS=typ RUN_SCRIPT=$(abspath flow/common/write_abstract.tcl) RUN_LOG_NAME_STEM=abstract_typ
	$(metal_flow) run CORNERS=fast RUN_SCRIPT=$(abspath flow/common/write_abstract.tcl) RUN_LOG_NAME_STEM=abstract_fast

pnr-parser-metal:
	mkdir -p $(METAL_RESULTS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(addprefix pnr-parser-metal-,$(METAL_STAGES))
