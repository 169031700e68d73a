# Repair after the clock tree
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
