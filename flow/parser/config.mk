# Header parser top level: eight parse stage tiles and the top's own logic

export DESIGN_NAME = parser
export DESIGN_NICKNAME = parser
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
PARSER_FLOW := $(PROJECT_ROOT)/flow/parser
COMMON_FLOW := $(PROJECT_ROOT)/flow/common

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/parser/synth/parser.v
export PARSER_SDC ?= $(PROJECT_ROOT)/constraints/release_1.0/parser_func.sdc
export PARSER_FLOW_SDC = $(PARSER_FLOW)/flow.sdc
export SDC_FILE = $(PARSER_FLOW_SDC)

# Tile views
TILE_VIEWS ?= $(PROJECT_ROOT)/build/parse_stage/flow/results/asap7/parse_stage/base
TILE_LEF ?= $(TILE_VIEWS)/parse_stage.lef
TILE_LIB_SLOW ?= $(TILE_VIEWS)/parse_stage_slow.lib
TILE_LIB_FAST ?= $(TILE_VIEWS)/parse_stage_fast.lib
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_GDS = $(TILE_VIEWS)/6_final.gds
export ADDITIONAL_LIBS = $(TILE_LIB_SLOW)

# Libraries and corners
# As in the tile: LVT first, so flops, clock buffers, taps and fill are LVT.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_LIB_FAST)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_VIEWS)/parse_stage_typ.lib
# RVT buffers are kept out of every repair: they slow down most from the fast
# corner to the slow one, so the hold delay that they give at the fast corner
# costs the splitter inputs the most setup time at the slow one.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* BUF*_ASAP7_75t_R

# Floorplan
# The die follows from the tile outline; these are the least strips, the
# channel aimed at and its limit.
export CHANNEL_WIDTH = 6
export CHANNEL_WIDTH_MAX = 12
export WEST_STRIP_WIDTH = 20
export SOUTH_STRIP_HEIGHT = 25
export DIE_ASPECT_RATIO = 2.0
export PRE_FLOORPLAN_TCL = $(PARSER_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PARSER_FLOW)/tiles.tcl
export POST_MACRO_PLACE_TCL = $(PARSER_FLOW)/pins.tcl
export MACRO_PLACE_HALO = 0 0
# Rows stop 2.16 um short of the tiles' sides and 3.24 um below them, where
# the result, ring and clock pins need a free band to turn into the strip.
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 3.24
export TAPCELL_TCL = $(PARSER_FLOW)/tapcell.tcl
# Band of the aligned register below the last two tiles: its top below the
# tiles and its height, in microns
export ALIGNED_BAND_TOP = 14
export ALIGNED_BAND_HEIGHT = 12

# Power grid and bumps
export PDN_TCL = $(PARSER_FLOW)/pdn.tcl
export POST_PDN_TCL = $(PARSER_FLOW)/bumps.tcl
export BUMP_PITCH = 50
export BUMP_PAD_SIZE = 16
# Power-virus power of one tile for the flow's own drop analysis: the tile's
# own workload run, at the typical corner
export TILE_POWER_MW = 28.2

# Placement
# The strips are mostly empty; a low density spreads the aligner's delay
# lines, which otherwise crowd the horizontal tracks under the tiles.
export PLACE_DENSITY = 0.30
export POST_GLOBAL_PLACE_TCL = $(PARSER_FLOW)/scan_stitch.tcl

# Clock tree
export PRE_CTS_TCL = $(PARSER_FLOW)/cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Tile spine with one trunk cell for each pair of tiles, and a step cell
# ahead of the second tile's leaf in each pair. Two buffers hold the
# register tree back behind the last tiles, and one more on each core leaf
# lets the port registers lead the mean arrival.
export TILE_CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_L
export TILE_CLOCK_LEAF_BUFFER = BUFx12_ASAP7_75t_L
export TILE_CLOCK_LEAF_INVERTER = CKINVDCx8_ASAP7_75t_L
export TILE_CLOCK_STEP_CELL = BUFx4f_ASAP7_75t_L
export TILE_CLOCK_GROUP = 2
export REGISTER_CLOCK_DELAY = 2
export REGISTER_CLOCK_DELAY_BUFFER = BUFx16f_ASAP7_75t_L
export PORT_REGISTER_LEAD_BUFFER = BUFx4f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PARSER_FLOW)/post_cts.tcl
# Hold margin of the splitter and core scan inputs at the fast corner, which
# the flow pads them to after routing against sign-off's reference register
export INPUT_HOLD_MARGIN = 4
# Below 0, ends that meet hold narrowly get no padding after global routing.
# Each splitter input needs a cell or two of hold delay, and the granularity
# of those cells alone leaves them several picoseconds over.
export HOLD_SLACK_MARGIN = -5

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(PARSER_FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PARSER_FLOW)/global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(PARSER_FLOW)/post_route.tcl
# Margins of the repair on extracted parasitics, the scan ports' wider for
# the choice of reference register. Shift and delay-line paths between two
# branches of the register tree read up to 5.4 ps less hold at sign-off than
# here, so register paths are padded to 8 ps.
export ROUTED_SETUP_MARGIN = 3
export ROUTED_HOLD_MARGIN = 8
export SCAN_PORT_MARGIN = 10

# Finishing
export PRE_FINAL_REPORT_TCL = $(PARSER_FLOW)/upper_rc.tcl
