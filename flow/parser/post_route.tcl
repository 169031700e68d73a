# Repair on extracted parasitics
# The estimates before routing place the registers' mean clock arrival, from
# which the splitter and scan budgets count, a few picoseconds off where the
# routed tree has it, while they time the tile spine closely. So the
# constraints are read again on the extracted layout, which picks the
# reference register anew as sign-off does, and the paths between the tiles
# and the top's ports are repaired: hold on the tiles' scan inputs and setup
# on their scan outputs above all. Only ends that miss the margin get hold
# cells, as the splitter inputs were padded before routing.
set_dont_use $::env(DONT_USE_CELLS)
# The router's extraction counts 11% more wire capacitance than sign-off's
# unless the surroundings of a wire are taken one layer deep, which comes
# within 2% of it in the median over all nets and over the clock nets. The
# first extraction goes to the timer, so that the constraints choose their
# reference register on the extracted wires.
set extraction [list -ext_model_file $::env(RCX_RULES) -exact -context_depth 1]
extract_parasitics {*}$extraction -for_timing
set ::clock_tree_built 1
source $::env(PARSER_FLOW_SDC)
set_propagated_clock [all_clocks]

repair_routed_timing -extract_args $extraction \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -hold_args [list -hold_missed_only]

# Scan ports
# Which register sign-off takes as the reference moves the scan ports' slack
# by several picoseconds, and those few paths can afford a wider margin. The
# splitter inputs, a thousand paths padded to a narrow margin, are held as
# they are meanwhile.
set held {}
foreach port [get_ports {win_valid win_data* win_meta*}] {
  set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $port]]]
  while {$net ne "NULL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
    set next "NULL"
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ![$master isSequential] && [$master getType] eq "CORE"} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
}
repair_routed_timing -extract_args $extraction \
  -setup_margin $::env(SCAN_PORT_MARGIN) -hold_margin $::env(SCAN_PORT_MARGIN) \
  -hold_args [list -hold_missed_only]
foreach net $held {
  $net setDoNotTouch 0
}
utl::info FLW 923 "[llength $held] splitter input nets held during the scan port repair."
