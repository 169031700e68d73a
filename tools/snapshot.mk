# Release 1.4's ECO (gatesyn, laypnr, eqcheck), included by the Makefile after
# its sources and patch: synthesis of the mended RTL, the ECO stages of release
# 1.1 on release 1.3's routed top in the flow variant snapshot, and their
# equivalence proofs.
# make pnr-parser-snapshot-STAGE, with STAGE one of patch place route repair
# fill final abstract, runs that stage alone from the last one's database.

SNAPSHOT_FLOW_HOME := build/parser/flow
SNAPSHOT_RESULTS := $(SNAPSHOT_FLOW_HOME)/results/asap7/parser/snapshot
SNAPSHOT_STAGES := patch place route repair fill final abstract

snapshot_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/parser_snapshot/config.mk) WORK_HOME=$(SNAPSHOT_FLOW_HOME) FLOW_VARIANT=snapshot \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS)
# A stage runs release 1.1's script unless flow/parser_snapshot has its own copy.
snapshot_script = $(firstword $(wildcard flow/parser_snapshot/$(1).tcl) flow/parser_eco/$(1).tcl)
snapshot_stage = $(snapshot_flow) run RUN_SCRIPT=$(abspath $(call snapshot_script,$(1))) RUN_LOG_NAME_STEM=7_$(1)
snapshot_def = $(snapshot_flow) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=$(1)_def \
  ODB_FILE=$(SNAPSHOT_RESULTS)/$(1).odb DEF_FILE=$(SNAPSHOT_RESULTS)/$(1).def

# Synthesis of the mended RTL at 678 ps
build/snapshot/synth/parser.v: build/snapshot/src/design.json tools/synth.tcl $(wildcard constraints/parser_*.sdc)
	mkdir -p $(@D)
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_RTL=build/snapshot/src/rtl gatesyn tools/synth.tcl parser $(@D) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cat $(@D)/counts.txt

.PHONY: eqcheck-snapshot eqcheck-routed-snapshot
eqcheck-snapshot: build/snapshot/synth/parser.v
	cd "$$(realpath build/snapshot)" && eqcheck --config synth/eqcheck.yaml

eqcheck-routed-snapshot: build/snapshot/src/design.json
	$(PYTHON) tools/eqcheck_routed.py parser $(SNAPSHOT_RESULTS)/6_final.v build/snapshot/src/design.json \
	  snapshot/routed_eq

# Layout stages
.PHONY: pnr-parser-snapshot $(addprefix pnr-parser-snapshot-,$(SNAPSHOT_STAGES))
pnr-parser-snapshot-patch pnr-parser-snapshot-repair pnr-parser-snapshot-fill:
	$(call snapshot_stage,$(subst pnr-parser-snapshot-,,$@))

pnr-parser-snapshot-place:
	$(call snapshot_stage,place)
	$(call snapshot_def,7_2_place)

pnr-parser-snapshot-route:
	$(call snapshot_stage,route)

# The final report reads the constraints of release 1.3's routed top, which
# are release 1.0's as each later release copied them, and the scan chains
# keep their order and table.
pnr-parser-snapshot-final:
	cp $(SNAPSHOT_RESULTS)/../metal/6_final.sdc $(SNAPSHOT_RESULTS)/6_1_fill.sdc
	cp $(SNAPSHOT_RESULTS)/../metal/6_final.sdc $(SNAPSHOT_RESULTS)/6_final.sdc
	cp $(SNAPSHOT_RESULTS)/../metal/scan_chains.tsv $(SNAPSHOT_RESULTS)/scan_chains.tsv
	$(snapshot_flow) do-6_report do-gds
	$(snapshot_flow) run RUN_SCRIPT=$(abspath flow/common/stage_report.tcl) RUN_LOG_NAME_STEM=6_final_report \
	  REPORT_STAGE=6_final
	QT_QPA_PLATFORM=offscreen $(snapshot_flow) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(abspath flow/common/save_images.tcl) RUN_LOG_NAME_STEM=6_final_images IMAGE_STAGE=6_final

# Each corner's view is written in a session of its own, since with several
# corners loaded the fast view gets the slow corner's delays.
pnr-parser-snapshot-abstract:
	$(snapshot_flow) run CORNERS=slow RUN_SCRIPT=$(abspath flow/common/write_abstract.tcl) \
	  RUN_LOG_NAME_STEM=abstract_slow ABSTRACT_LEF=1
	$(snapshot_flow) run CORNERS=typ RUN_SCRIPT=$(abspath flow/common/write_abstract.tcl) RUN_LOG_NAME_STEM=abstract_typ
	$(snapshot_flow) run CORNERS=fast RUN_SCRIPT=$(abspath flow/common/write_abstract.tcl) RUN_LOG_NAME_STEM=abstract_fast

pnr-parser-snapshot:
	mkdir -p $(SNAPSHOT_RESULTS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(addprefix pnr-parser-snapshot-,$(SNAPSHOT_STAGES))
