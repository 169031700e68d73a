# Place and route: laypnr through the OpenROAD flow scripts
# make pnr-LEVEL-STAGE, with STAGE one of synth floorplan place cts grt route
# final abstract, runs that stage alone from the last one's database. Each
# stage leaves its database, a DEF and, from placement on, pictures in
# build/LEVEL/flow, and the logs LOG/STAGE_report.log hold its figures.

PNR_EXE := /usr/local/bin/laypnr
PNR_THREADS := 4
# A level of the 1.55 GHz speed grade (LEVEL_g155, and LEVEL_g155_lp for
# release 2.1) has its own configuration and work folder and keeps the
# design's name in its results.
PNR_LEVELS := parse_stage parser parse_stage_g155 parser_g155 parse_stage_g155_lp parser_g155_lp
pnr_design = $(firstword $(subst _g155, ,$(1)))

pnr_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
  WORK_HOME=build/$(1)/flow \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
  CTS_ARGS='$(PNR_CTS_ARGS)'

pnr_results = build/$(1)/flow/results/asap7/$(call pnr_design,$(1))/base

# The tree builder spends skew on timing unless it is bounded. The buffers
# are the level's own CTS_BUF_LIST and CTS_ROOT_BUF, read inside the flow,
# and a level's CTS_LEAF_SLEW (ps) is the slew that its leaves aim at.
PNR_CTS_ARGS = -buf_list $$(CTS_BUF_LIST) -root_buf $$(or $$(CTS_ROOT_BUF),BUFx16f_ASAP7_75t_L) -max_skew 30 \
  $$(if $$(CTS_LEAF_SLEW),-max_slew $$(CTS_LEAF_SLEW))

# Stage database to DEF, and pictures by OpenROAD from the DEF
pnr_def = $(call pnr_flow,$(1)) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl \
  RUN_LOG_NAME_STEM=$(2)_def \
  ODB_FILE=$(call pnr_results,$(1))/$(2).odb DEF_FILE=$(call pnr_results,$(1))/$(2).def
pnr_report = $(call pnr_flow,$(1)) run RUN_SCRIPT=$(abspath flow/common/stage_report.tcl) \
  RUN_LOG_NAME_STEM=$(2)_report REPORT_STAGE=$(2)
pnr_images = QT_QPA_PLATFORM=offscreen $(call pnr_flow,$(1)) run \
  OPENROAD_EXE=$(shell command -v openroad) RUN_SCRIPT=$(abspath flow/common/save_images.tcl) \
  RUN_LOG_NAME_STEM=$(2)_images IMAGE_STAGE=$(2)

define pnr_level
.PHONY: pnr-$(1)-synth pnr-$(1)-floorplan pnr-$(1)-place pnr-$(1)-cts pnr-$(1)-grt
.PHONY: pnr-$(1)-route pnr-$(1)-final pnr-$(1)-recover pnr-$(1)-abstract pnr-$(1)

pnr-$(1)-synth:
	$$(call pnr_flow,$(1)) do-yosys do-1_synth

pnr-$(1)-floorplan:
	$$(call pnr_flow,$(1)) do-floorplan
	$$(call pnr_def,$(1),2_floorplan)

pnr-$(1)-place:
	$$(call pnr_flow,$(1)) do-place
	$$(call pnr_def,$(1),3_place)
	$$(call pnr_report,$(1),3_place)
	$$(call pnr_images,$(1),3_place)

pnr-$(1)-cts:
	$$(call pnr_flow,$(1)) do-cts
	$$(call pnr_def,$(1),4_cts)
	$$(call pnr_report,$(1),4_cts)
	$$(call pnr_images,$(1),4_cts)

pnr-$(1)-grt:
	$$(call pnr_flow,$(1)) do-5_1_grt
	$$(call pnr_def,$(1),5_1_grt)
	$$(call pnr_images,$(1),5_1_grt)

pnr-$(1)-route:
	$$(call pnr_flow,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$$(call pnr_def,$(1),5_route)

pnr-$(1)-final:
	$$(call pnr_flow,$(1)) do-finish do-gds
	$$(call pnr_report,$(1),6_final)
	$$(call pnr_images,$(1),6_final)

# Power recovery on the routed database (a level that sets RECOVER_SWAPS),
# into 6_recover.odb beside 6_final.odb
pnr-$(1)-recover:
	$$(call pnr_flow,$(1)) run RUN_SCRIPT=$(abspath flow/common/recover_power.tcl) RUN_LOG_NAME_STEM=6_recover \
	  RECOVER_START_ODB=6_final.odb RECOVER_START_SDC=6_final.sdc
	$$(call pnr_def,$(1),6_recover)

pnr-$(1)-abstract:
	$$(call pnr_flow,$(1)) run CORNERS=slow RUN_SCRIPT=$(abspath flow/common/write_abstract.tcl) \
	  RUN_LOG_NAME_STEM=abstract_slow ABSTRACT_LEF=1
	$$(call pnr_flow,$(1)) run CORNERS=typ RUN_SCRIPT=$(abspath flow/common/write_abstract.tcl) \
	  RUN_LOG_NAME_STEM=abstract_typ
	$$(call pnr_flow,$(1)) run CORNERS=fast RUN_SCRIPT=$(abspath flow/common/write_abstract.tcl) \
	  RUN_LOG_NAME_STEM=abstract_fast

pnr-$(1): pnr-$(1)-synth
	$$(MAKE) -f $(firstword $(MAKEFILE_LIST)) pnr-$(1)-floorplan pnr-$(1)-place pnr-$(1)-cts \
	  pnr-$(1)-grt pnr-$(1)-route pnr-$(1)-final pnr-$(1)-abstract
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_level,$(level))))

# Top level
# The top is placed round the tile's abstract and timing views, so these must
# exist first. A missing view stops the top rather than rebuilding the tile,
# whose views may be in the middle of being written. The tile's LEF enters the
# top's database at pnr-parser-synth, so a new tile outline or pin order needs
# the top run again from there; the timing views are read at every stage.
# The grid stage also leaves the bump map and the supply sources in
# results/bumps.
# pnr-parser-pictures draws the tile row and the upper grid from the floorplan
# DEF; pnr-parser-ir-STAGE gives the drop of the top grid, fed at the bumps, on
# that stage's database.
PNR_TILE_VIEWS := $(addprefix $(call pnr_results,parse_stage)/,parse_stage.lef parse_stage_slow.lib parse_stage_fast.lib 6_final.gds)

.PHONY: pnr-parser-tile-views
pnr-parser-synth pnr-parser-floorplan: pnr-parser-tile-views

pnr-parser-tile-views:
	@for view in $(PNR_TILE_VIEWS); do \
	  test -s $$view || { echo "Missing tile view $$view: run make pnr-parse_stage first."; exit 1; }; \
	done

.PHONY: pnr-parser-pictures
pnr-parser-pictures:
	QT_QPA_PLATFORM=offscreen $(call pnr_flow,parser) run OPENROAD_EXE=$$(command -v openroad) \
	  RUN_SCRIPT=$(abspath flow/parser/picture.tcl) RUN_LOG_NAME_STEM=2_floorplan_images

.PHONY: pnr-parser-ir-%
pnr-parser-ir-%:
	$(call pnr_flow,parser) run RUN_SCRIPT=$(abspath flow/parser/ir.tcl) \
	  RUN_LOG_NAME_STEM=$*_ir IR_STAGE=$*
