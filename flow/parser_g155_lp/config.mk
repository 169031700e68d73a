# Header parser top, release 2.1: the 1.55 GHz speed grade with its power
# recovered, ASAP7
# Release 2.0's top flow on the same netlist, constraints, die and pins,
# round release 2.1's tile.

include $(dir $(DESIGN_CONFIG))../parser_g155/config.mk
export PARSER_FLOW_SDC = $(PROJECT_ROOT_G155)/flow/parser_g155_lp/flow.sdc
export SDC_FILE = $(PARSER_FLOW_SDC)
TILE_VIEWS := $(PROJECT_ROOT_G155)/build/parse_stage_g155_lp/flow/results/asap7/parse_stage/spares
TILE_LEF := $(TILE_VIEWS)/parse_stage.lef
TILE_LIB_SLOW := $(TILE_VIEWS)/parse_stage_slow.lib
TILE_LIB_FAST := $(TILE_VIEWS)/parse_stage_fast.lib
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_GDS = $(TILE_VIEWS)/6_final.gds
export ADDITIONAL_LIBS = $(TILE_LIB_SLOW)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_LIB_FAST)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_VIEWS)/parse_stage_typ.lib

# Tile clock step
# Each second tile's leaf waits behind a step cell, so that the clock steps
# by about half a trunk stage from each tile to the next. Release 2.0's LVT
# BUFx4f made that step 29.1 ps at SS inside the pairs, against the tiles'
# 30 ps of hold credit. Its SLVT twin made it 16 to 20 ps inside the pairs and
# up to 31.2 ps between them (top run 40), and an LVT BUFx5 30.3 ps inside
# them (top run 41). BUFx3 in LVT lies between the two.
export TILE_CLOCK_STEP_CELL = BUFx3_ASAP7_75t_L

# First tile's clock
# Release 2.1's tile asks its core scan inputs to arrive about 60 ps earlier
# against its clock pin than release 2.0's did (setup +5 against -57 ps in
# the views at SS), because its reference register moved. Tile 0, the first
# on the spine, then read -0.5 ps of setup from scan_in[1] at sign-off (top
# runs 42 to 44), a port buffer and a wire that no repair shortens; an SLVT
# BUFx3 ahead of its leaf gave +5.3 ps (top run 45). An LVT BUFx4f there
# clocks tile 0 about 7 ps later still, which the channel from tile 0 to
# tile 1 takes as well.
export TILE_CLOCK_FIRST_CELL = BUFx4f_ASAP7_75t_L

# Scan ports
# Repaired to 20 ps in the flow, the core scan outputs read +1.5 ps of hold
# in the flat check's shift mode on release 2.0, and +6.0 ps at 26 ps (top
# run 41). Sign-off reads the tiles' scan inputs far under the flow, and
# tile 7's inputs kept +3.9, +3.6 and +4.4 ps of hold at 26, 28 and 31 ps
# (top runs 41, 45 and 46), so the scan ports are repaired to 38 ps. At 46,
# the scan inputs' hold delay left the tiles' scan inputs +1.0 ps of setup at
# sign-off (top run 50).
export SCAN_PORT_MARGIN = 38
# At 38 the core scan outputs kept +3.7 ps of hold at FF in the flat check's
# shift mode (top run 49): their minimum delay takes this much more in the
# flow (flow.sdc).
export SCAN_OUTPUT_HOLD_MARGIN = 8

# Reset synchronizers
# Delay cells ahead of each first stage for the hold that shift mode asks of
# the reset pins (post_cts.tcl): about 10 ps each at FF, and two left the
# core reset's 1.2 ps short (top run 50).
export POST_CTS_TCL = $(PROJECT_ROOT_G155)/flow/parser_g155_lp/post_cts.tcl
export RESET_HOLD_CELL = BUFx2_ASAP7_75t_L
export RESET_HOLD_CELLS = 4

# Power recovery on the routed top
# As in the tile. With a floor of 8 ps, the top's routed repair margin, top
# run 40 read +1.9 ps at sign-off on tile 7's out_valid into the aligner and
# +2.6 ps (win_data) and +4.8 ps (the counters) in the flat check, where the
# flow read 8 ps or more: the floor is the margins' 5 ps and that residual.
export RECOVER_SWAPS = SDFH*:_L:_R *:_SL:_L
export RECOVER_SLACK_FLOOR = 15
export RECOVER_HOLD_FLOOR = $(ROUTED_HOLD_MARGIN)
export RECOVER_GUARDS = 40 20 10
export RECOVER_SKIP = spare*
export RECOVER_KEEP_INPUTS = scan_en test_mode
export RECOVER_KEEP_SLEW = 250
# Top run 48 lost 0.2 to 0.4 ps on result outputs whose reference register's
# leaf had swapped registers on it, so those leaves keep theirs.
export RECOVER_KEEP_REFERENCES = 1
# The tiles' scan inputs pass up to seven hold buffers on their way from the
# south edge, and round tile run 37 tile 7's read -4.7 ps of setup at SS at
# sign-off (top run 53) with +12 ps of hold at FF in shift mode. The tiles'
# scan inputs under 8 ps of setup in the flow take SLVT buffers and inverters
# along their path before the recovery, where their hold keeps its floor.
export RECOVER_SETUP_FIX = 8
export RECOVER_SETUP_FIX_ENDS = */scan_in*
export RECOVER_FAST_SWAPS = BUF*:_L:_SL INV*:_L:_SL
