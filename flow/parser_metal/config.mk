# Header parser top, release 1.3: counter 4 redefined, as a metal-only fix on
# release 1.2's routed top with its spare cells

# The tiles' views are release 1.2's.
TILE_VIEWS := $(abspath $(dir $(DESIGN_CONFIG))/../..)/build/parse_stage/flow/results/asap7/parse_stage/spares
include $(dir $(DESIGN_CONFIG))../parser/config.mk

export FLOW_VARIANT = metal

# Start
export METAL_START_ODB = ../spares/6_final.odb
export METAL_START_SDC = ../spares/6_final.sdc

# Routing of the fix
# The changed nets' new wiring takes the two lowest routing layers above the
# cells' pins, and their old wiring stays where it is.
export METAL_LAYERS = M2-M3
