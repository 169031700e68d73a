# Header parser top, release 1.1: an ECO on the routed top of release 1.0

include $(dir $(DESIGN_CONFIG))../parser/config.mk

export FLOW_VARIANT = eco

# Start and patch
export ECO_START_ODB = ../base/6_final.odb
export ECO_START_SDC = ../base/6_final.sdc
export ECO_PATCH_TCL = $(PROJECT_ROOT)/build/eco/patch/patch.tcl
export ECO_PREFIX = eco

# Repair
# The patch's paths are repaired to these slacks, in ps, on the flow's own
# extraction: setup well above the top's worst at sign-off, hold as for the
# register paths of release 1.0.
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 8
