# Header parser top, release 2.0: the 1.55 GHz speed grade, ASAP7
# Release 1.3's top flow on the speed grade's netlist and constraints, round
# the speed grade's tile with its spares, in release 1.3's die.

PROJECT_ROOT_G155 := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TILE_VIEWS := $(PROJECT_ROOT_G155)/build/parse_stage_g155/flow/results/asap7/parse_stage/spares
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT_G155)/build/g155/parser/synth/parser.v
export PARSER_SDC = $(PROJECT_ROOT_G155)/constraints/parser_g155_func.sdc
include $(PROJECT_ROOT_G155)/flow/parser/config.mk

# Constraints as the flow reads them: release 1.3's, with the result outputs
# timed as the interface specification defines their budget
export PARSER_FLOW_SDC = $(PROJECT_ROOT_G155)/flow/parser_g155/flow.sdc
export SDC_FILE = $(PARSER_FLOW_SDC)

# Outline
# Release 1.3's die (top run 21), set explicitly. The floorplan still derives
# the tile row, strips and core from the tile's outline, and stops if that
# plan's die is not this one.
export TOP_DIE_AREA = 0 0 486.864 243.432
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT_G155)/flow/parser_g155/floorplan.tcl

# Pins
# Every signal pin as in release 1.3's top, from pins.tsv (scripts/pin_table.py
# on top run 21's DEF). The same script serves as the footprint, which the
# flow reads at the floorplan and which keeps its I/O placer from moving the
# pins after global placement.
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT_G155)/flow/parser_g155/pins.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT_G155)/flow/parser_g155/pins.tcl
# The top's chains are stitched as in release 1.3, and their ports put back.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT_G155)/flow/parser_g155/scan_stitch.tcl

# Register tree delay
# At 645 ps the 5% derates on the top's insertion delay bind the splitter
# ports: the reference's early and late arrivals lie 10% of it apart, which
# both the inputs' setup at SS and their hold padding at FF pay. Release
# 1.3's two buffers ahead of the register tree, which held the registers
# behind the tiles, go: the tiles' outputs into the top keep 20 ps or more at
# SS without them (plan, section Speed grade).
export REGISTER_CLOCK_DELAY = 0

# The scan ports read up to 14 ps less hold in the flat check, which counts
# from the top's own reference register, than in the flow: repaired to 20 ps.
export SCAN_PORT_MARGIN = 20

# Hold margin of the splitter inputs at FF
# The flow pads them to this margin against its own reading of sign-off's
# reference register. On this layout sign-off read 3.3 ps less on the worst
# input (win_meta, +0.7 ps at sign-off with a margin of 4 ps), so the margin
# is that correlation and release 1.3's 4 ps on top (plan, section Speed
# grade).
export INPUT_HOLD_MARGIN = 7
