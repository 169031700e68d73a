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

# Input hold at sign-off's reference
# Sign-off times each corner alone, and the register nearest that corner's
# mean arrival is the reference of the port budgets. With both corners in one
# session the constraints take the register nearest the mean at both, so the
# inputs' minimum delay is moved by the two registers' early arrival apart at
# the fast corner, where their hold binds. Their routed timing comes within a
# picosecond of sign-off's, so they are padded to a margin of their own,
# narrower than that of the register paths, by a credit on that delay.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  source [file join [file dirname $::env(PARSER_FLOW_SDC)] reference.tcl]
  set reference [at_mean_arrival clk]
  set reference_pin [get_full_name [lindex $reference end]]
  lassign [corner_reference clk fast] fast_pin fast_times
  set session_times [dict get [corner_arrivals clk fast] $reference_pin]
  set offset [expr {[lindex $fast_times 0] - [lindex $session_times 0] + $::env(ROUTED_HOLD_MARGIN) - $::env(INPUT_HOLD_MARGIN)}]
  puts [format "Input hold reference: %s at the fast corner; minimum delay %+.1f ps from %s" $fast_pin $offset $reference_pin]
  set_input_delay {*}$reference -min $offset [get_ports {win_valid win_data win_meta}]
  set_input_delay {*}$reference -min $offset [get_ports $core_scan_in]
}
