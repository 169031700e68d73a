# Repair after the clock tree
# The constraints are read again with the tree built, so that the splitter
# budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(PARSER_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Every splitter input needs hold delay, because its budget starts at the
# mean clock arrival and the derates count twice the clock latency against
# it: more than the default share of hold buffers. The delay that hold needs
# at the fast corner must still fit the 237 ps at the slow one, so the RVT
# buffers, which slow down most between the corners, are kept out.
set_dont_use [get_lib_cells {BUF*_ASAP7_75t_R}]
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
