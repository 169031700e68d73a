# Parse stage tile, ASAP7

export DESIGN_NAME = parse_stage
export DESIGN_NICKNAME = parse_stage
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TILE_FLOW := $(PROJECT_ROOT)/flow/parse_stage

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/parse_stage/synth/parse_stage.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/release_1.0/parse_stage_func.sdc
export TILE_SDC = $(SDC_FILE)

# Libraries and corners
# LVT is named first, so flops, taps and fill are LVT. The RTL's clock gate
# wrapper names the kit's RVT gate, so RVT is read too.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES)

# The platform sets this list after the design's settings are read, so it
# takes override. Flops stay LVT and are sized like any other cell, RVT is
# kept out, and DFFHQx4 and the falling-edge scan flops are never chosen.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R ICG* DFFHQx4* SDFL* \
  DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

# Floorplan
export CORE_UTILIZATION = 62
export CORE_ASPECT_RATIO = 4
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS = $(TILE_FLOW)/pins.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TILE_FLOW)/pdn_half_pitch.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/scan_stitch.tcl

# Clock tree
# The clock buffers and gates are SLVT, which makes the tree about 25 ps
# shorter than in LVT at SS. Port budgets and the top's tree pay the 5%
# derates on all of its latency.
export PRE_CTS_TCL = $(TILE_FLOW)/cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export CTS_ROOT_BUF = BUFx16f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/post_cts.tcl
# Hold inside a tile reads a few picoseconds worse in flat timing across the
# two levels than in the tile alone.
export HOLD_SLACK_MARGIN = 10
# Repair before routing aims 20 ps past zero for setup. The stage inputs take
# no more, because their hold buffers at FF cost setup at SS, and with an aim
# of 40 ps hold repair stopped 6 ps short of its margin there.
export SETUP_SLACK_MARGIN = 20
