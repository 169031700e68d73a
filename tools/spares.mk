# Spare cells of release 1.2 (laypnr), included by the Makefile after release
# 1.1's ECO: the layout stages on the routed tile of release 1.0 and the routed
# top of release 1.1, each level in the flow variant spares. Release 2.0 runs
# the same stages on each of its routed levels (LEVEL_g155).
# make pnr-LEVEL-spares-STAGE, with STAGE one of place ties route fill final
# abstract, runs that stage alone from the last one's database.

SPARES_STAGES := place ties route fill final abstract
SPARES_LEVELS := parse_stage parser parse_stage_g155 parser_g155 parse_stage_g155_lp parser_g155_lp
SPARES_START_parse_stage := base
SPARES_START_parser := eco
SPARES_START_parse_stage_g155 := base
SPARES_START_parser_g155 := base
SPARES_START_parse_stage_g155_lp := base
SPARES_START_parser_g155_lp := base

spares_results = build/$(1)/flow/results/asap7/$(call pnr_design,$(1))/spares
spares_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)_spares/config.mk) WORK_HOME=build/$(1)/flow FLOW_VARIANT=spares \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS)
spares_stage = $(call spares_flow,$(1)) run RUN_SCRIPT=$(abspath flow/spares/$(2).tcl) RUN_LOG_NAME_STEM=7_$(2)
spares_def = $(call spares_flow,$(1)) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=$(2)_def \
  ODB_FILE=$(call spares_results,$(1))/$(2).odb DEF_FILE=$(call spares_results,$(1))/$(2).def

define spares_level
.PHONY: pnr-$(1)-spares $(addprefix pnr-$(1)-spares-,$(SPARES_STAGES))
pnr-$(1)-spares-place pnr-$(1)-spares-route pnr-$(1)-spares-fill:
	$$(call spares_stage,$(1),$$(subst pnr-$(1)-spares-,,$$@))

pnr-$(1)-spares-ties:
	$$(call spares_stage,$(1),ties)
	$$(call spares_def,$(1),7_2_ties)

# The final report reads the start's constraints, and the scan chains keep
# their order and table.
pnr-$(1)-spares-final:
	cp $(call spares_results,$(1))/../$(SPARES_START_$(1))/6_final.sdc $(call spares_results,$(1))/6_1_fill.sdc
	cp $(call spares_results,$(1))/../$(SPARES_START_$(1))/6_final.sdc $(call spares_results,$(1))/6_final.sdc
	cp $(call spares_results,$(1))/../$(SPARES_START_$(1))/scan_chains.tsv $(call spares_results,$(1))/scan_chains.tsv
	$$(call spares_flow,$(1)) do-6_report do-gds
	$$(call spares_flow,$(1)) run RUN_SCRIPT=$(abspath flow/common/stage_report.tcl) RUN_LOG_NAME_STEM=6_final_report \
	  REPORT_STAGE=6_final
	QT_QPA_PLATFORM=offscreen $$(call spares_flow,$(1)) run OPENROAD_EXE=$$(shell command -v openroad) \
	  RUN_SCRIPT=$(abspath flow/common/save_images.tcl) RUN_LOG_NAME_STEM=6_final_images IMAGE_STAGE=6_final
	QT_QPA_PLATFORM=offscreen $$(call spares_flow,$(1)) run OPENROAD_EXE=$$(shell command -v openroad) \
	  RUN_SCRIPT=$(abspath flow/spares/congestion.tcl) RUN_LOG_NAME_STEM=7_congestion

pnr-$(1)-spares-abstract:
	$$(call spares_flow,$(1)) run CORNERS=slow RUN_SCRIPT=$(abspath flow/common/write_abstract.tcl) \
	  RUN_LOG_NAME_STEM=abstract_slow ABSTRACT_LEF=1
	$$(call spares_flow,$(1)) run CORNERS=typ RUN_SCRIPT=$(abspath flow/common/write_abstract.tcl) \
	  RUN_LOG_NAME_STEM=abstract_typ
	$$(call spares_flow,$(1)) run CORNERS=fast RUN_SCRIPT=$(abspath flow/common/write_abstract.tcl) \
	  RUN_LOG_NAME_STEM=abstract_fast

pnr-$(1)-spares:
	mkdir -p $(call spares_results,$(1))
	$$(MAKE) -f $$(firstword $$(MAKEFILE_LIST)) $(addprefix pnr-$(1)-spares-,$(SPARES_STAGES))
endef

$(foreach level,$(SPARES_LEVELS),$(eval $(call spares_level,$(level))))

# Equivalence (eqcheck) of both levels' routed netlists with spares against
# release 1.2's copy of the RTL
.PHONY: eqcheck-routed-spares eqcheck-routed-spares-tile
eqcheck-routed-spares: eqcheck-routed-spares-tile
	$(PYTHON) tools/eqcheck_routed.py parser $(call spares_results,parser)/6_final.v \
	  build/spares/src/design.json spares/routed_eq_top

eqcheck-routed-spares-tile: build/spares/src/design.json
	$(PYTHON) tools/eqcheck_routed.py parse_stage $(call spares_results,parse_stage)/6_final.v \
	  build/spares/src/designs/parse_stage.json spares/routed_eq_tile
