# Parse stage tile, release 2.0: the 1.55 GHz speed grade, ASAP7
# Release 1.3's tile flow on the speed grade's netlist and constraints, in an
# outline set explicitly to release 1.3's.

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/g155/parse_stage/synth/parse_stage.v
include $(PROJECT_ROOT)/flow/parse_stage/config.mk

export SDC_FILE = $(PROJECT_ROOT)/constraints/parse_stage_g155_func.sdc
export TILE_SDC = $(SDC_FILE)

# Outline
# Release 1.3's die and core (tile run 22), so that pins and the top's tile
# row stay where they are. The utilization at the floorplan is a measured
# figure, which the floorplan check holds to the plan's 61% to 63%.
export TILE_DIE_AREA = 0 0 52.272 202.5
export TILE_CORE_AREA = 1.08 1.08 51.192 201.42
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/parse_stage_g155/floorplan.tcl

# Setup margin of the repairs
# The flow's own extraction times the tile's inner cycles about 24 ps better
# than sign-off's parasitics do in the flat check of both levels (cycle 3,
# R2 to R3: +24 ps in the flow, +0.1 ps flat with a margin of 20 ps), so the
# repairs aim 35 ps past zero.
export SETUP_SLACK_MARGIN = 35
