# Top constraints as the flow reads them, 1.55 GHz speed grade
# Release 1.3's flow constraints, and the result outputs timed as the
# interface specification defines their budget (section Splitter interface
# timing): setup counts from the reference register's early arrival and hold
# from its late one. Sign-off counts both from the other end, which shows
# the result outputs tens of picoseconds more slack than that definition
# leaves them, so without this the repairs never work on them.
set g155_flow_sdc $::env(PARSER_FLOW_SDC)
set ::env(PARSER_FLOW_SDC) [file join [file dirname $g155_flow_sdc] .. parser flow.sdc]
source $::env(PARSER_FLOW_SDC)
set ::env(PARSER_FLOW_SDC) $g155_flow_sdc

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  # The spread between the reference's early and late arrival at each corner,
  # from the register nearest that corner's mean as sign-off takes it. The
  # maximum delay binds at the slow corner and the minimum at the fast one,
  # so each takes its own corner's spread.
  lassign [corner_reference clk slow] slow_pin slow_times
  lassign [corner_reference clk fast] fast_pin fast_times
  set slow_spread [expr {[lindex $slow_times 1] - [lindex $slow_times 0]}]
  set fast_spread [expr {[lindex $fast_times 1] - [lindex $fast_times 0]}]
  set result_ports [get_ports {res_valid res_vector* res_meta*}]
  set_output_delay {*}$reference -max [expr {$splitter_pins + $slow_spread}] $result_ports
  set_output_delay {*}$reference -min [expr {-$fast_spread}] $result_ports
  puts [format "Result outputs as specified: -max %.1f ps (spread %.1f ps at %s), -min %.1f ps (spread %.1f ps at %s)" \
    [expr {$splitter_pins + $slow_spread}] $slow_spread $slow_pin [expr {-$fast_spread}] $fast_spread $fast_pin]
}
