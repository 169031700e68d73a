# Top constraints as the flow reads them
# The flow copies this file into its results and reads the copy, so the
# functional constraints are named by their full path.
source $::env(PARSER_SDC)

# Scan enable
# The flow times scan_en as a free input, so that the shift paths from each
# flop to the next one's scan input get hold repair. Sign-off holds it by case
# analysis in each mode, where it is static in operation and has 45% of the
# 10 ns shift period, so its setup at the core clock is no real path.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Input hold against the mean arrival
# The flow times both corners in one session, and the register that it takes
# as the mean arrival then stands a few picoseconds later at the fast corner
# than the one sign-off takes with the fast corner alone. On the first top on
# the final tile that left the splitter inputs 8.3 ps and the scan inputs
# about 11 ps better in the flow than at sign-off, so the flow pads the inputs
# on clk for 10 ps more hold than their budgets. Their setup has over 20 ps
# to spare at SS.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_input_delay {*}[at_mean_arrival clk] -min -10 [get_ports {win_valid win_data win_meta}]
  set_input_delay {*}[at_mean_arrival clk] -min -10 [get_ports $core_scan_in]
}
