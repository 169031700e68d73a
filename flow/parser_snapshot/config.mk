# Header parser top, release 1.4: the counter snapshot's mend as an ECO on the
# routed top of release 1.3

# The tiles' views are release 1.2's. The repair times the patch with the
# current functional constraints, whose rst_n bound is two core periods.
PROJECT_ROOT_SNAPSHOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TILE_VIEWS := $(PROJECT_ROOT_SNAPSHOT)/build/parse_stage/flow/results/asap7/parse_stage/spares
export PARSER_SDC = $(PROJECT_ROOT_SNAPSHOT)/constraints/parser_func.sdc
include $(PROJECT_ROOT_SNAPSHOT)/flow/parser/config.mk

export FLOW_VARIANT = snapshot

# Start and patch
export ECO_START_ODB = ../metal/6_final.odb
export ECO_START_SDC = ../metal/6_final.sdc
export ECO_PATCH_TCL = $(PROJECT_ROOT)/build/snapshot/patch/patch.tcl
export ECO_PREFIX = snapshot

# Repair
# As in release 1.1's ECO: the patch's paths are repaired to these slacks, in
# ps, on the flow's own extraction.
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 8
# A start cell that would drive more than this many cells of the patch keeps
# its own loads, and a buffer of the patch drives the new ones.
export ECO_SHARED_LOADS = 8
export ECO_LOAD_BUFFER = BUFx4f_ASAP7_75t_L
# Slew and load limits of the patch's nets are kept this many percent inside
# the Liberty limits, for the gap between the flow's extraction and sign-off's.
export ECO_SLEW_MARGIN = 10
