# Parse stage tile, release 2.1: the 1.55 GHz speed grade with its power
# recovered, ASAP7
# Release 2.0's tile flow on the same netlist, constraints and outline.

include $(dir $(DESIGN_CONFIG))../parse_stage_g155/config.mk

# Constraints as the flow reads them, with the core scan outputs held to
# release 2.0's clock-to-output delay at SS (flow.sdc)
export TILE_FUNC_SDC = $(PROJECT_ROOT)/constraints/parse_stage_g155_func.sdc
export SDC_FILE = $(PROJECT_ROOT)/flow/parse_stage_g155_lp/flow.sdc
export TILE_SDC = $(SDC_FILE)
export TILE_SCAN_OUT_ARC = 335
export TILE_AWAY_LOAD = 22

# Flops
# Synthesis maps 98% of them to the smallest scan flop's twin, and repair
# upsized 940 to SDFHx2 and SDFHx4, each of which takes about twice the
# clock power of an SDFHx1. They stay at their size, and buffers carry their
# loads.
override export DONT_USE_CELLS := $(DONT_USE_CELLS) SDFHx2_* SDFHx3_* SDFHx4_*

# Setup margin of the repairs
# Read on release 2.0's tile, the flow times the inner cycles 4.0 to 9.8 ps
# worse than sign-off and the flat check do (plan, section Power recovery), so
# 10 ps here leaves 14 ps or more there.
export SETUP_SLACK_MARGIN = 10

# Clock tree
# Release 2.0's SLVT tree, whose leaves aim at a slew of 45 ps where the
# libraries' pace gives 33 ps: about 90 fewer leaf buffers at the same
# insertion delay. LVT buffers would save a further 0.45 mW, but they add
# 20 ps to every clock-to-output delay that the top depends on.
export CTS_LEAF_SLEW = 45

# Power recovery on the routed tile
# Registers and LVT logic go to RVT and SLVT logic to LVT wherever the flow's
# setup slack stays over 5 ps, which sign-off reads at 9 ps or more, and hold
# over the tile's hold margin.
export RECOVER_SWAPS = SDFH*:_L:_R *:_SL:_L *:_L:_R
export RECOVER_SLACK_FLOOR = 5
# The input ports' paths keep 10 ps: with 5, sign-off read +2.9 ps from
# in_window into its register (tile run 34), whose budget counts from a
# reference register's clock. The registers on that register's leaf keep
# their threshold voltage, as at the top.
export RECOVER_INPUT_FLOOR = 10
export RECOVER_KEEP_REFERENCES = 1
# The flow loads the outputs that run to the top's aligner with the top's
# wire for hold as well (flow.sdc), and sign-off's 4 fF made out_meta[30]
# 0.1 ps short of hold at FF (tile run 35). The recovery reads their hold with
# 4 fF and slows the cells on any path under 3 ps, as far as setup allows.
# A load for setup alone changed the tile's whole layout (tile run 36: 1.0 mW
# more, 1,800 more hold cells).
export RECOVER_MIN_LOAD = 4 out_valid out_meta* out_done
export RECOVER_HOLD_FIX = 3
export RECOVER_GUARDS = 40 20 10
export RECOVER_SKIP = spare*
export RECOVER_HOLD_FLOOR = $(HOLD_SLACK_MARGIN)
# The last tile's stage outputs other than the window reach the aligner's
# registers, which ask more of them than the tile's budget. Recovered, its
# out_valid came 100 ps later and missed the aligner by 9.5 ps in the top's
# flow, so the cells that drive them keep their threshold voltage. The
# window's outputs are held by the tile's own tight budget.
export RECOVER_KEEP_PORTS = out_valid out_meta* out_state* out_offset* out_pos* out_done
# The scan enable and test mode are constant in the flow's constraints, which
# then read no slew on their trees: recovered, the scan enable's buffers gave
# 393 ps at the table registers' SE pins at sign-off, over the 320 ps limit,
# and kept, 322 ps, where the flow read 284 ps behind an SLVT max-cap buffer.
# Their cells stay, and every LVT one of them goes to SLVT for its sharper
# edges; they do not switch in operation.
export RECOVER_KEEP_INPUTS = scan_en test_mode
export RECOVER_KEEP_SLEW = 0
