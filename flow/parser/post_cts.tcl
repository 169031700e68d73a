# Repair after the clock tree

# Shift paths within clock leaves
# As in the tile, each chain is regrouped by clock leaf, because a shift path
# between two branches of the register tree sees their skew in full.
set scan_domains {clk {72 73 74 75} ring_clk {76}}
set scan_stage_pattern {\.stage(\d+)(?!\d)}
source [file join [file dirname [info script]] .. common scan_reorder.tcl]

source [file join [file dirname [info script]] tile_clock.tcl]
source [file join [file dirname [info script]] register_clock.tcl]

# The constraints are read again with the tree built, so that the splitter
# budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(PARSER_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup only: hold is repaired after global routing, whose estimates come
# within a few picoseconds of extraction at the splitter inputs, where the
# placement estimates here are some ten picoseconds off. Each input needs
# hold delay, so padding from the wrong estimate would cost the same inputs
# their setup time.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
