# Repair after the clock tree, with delay ahead of the reset synchronizers
source [file join [file dirname [info script]] .. parser post_cts.tcl]

# Reset synchronizers
# Each reset pin reaches the first stage of its synchronizers through one
# inverter. Only shift mode times that path for hold, and the flow reads the
# functional constraints, which drop it, so no repair ever pads it: top run
# 49 missed it by 9 ps at sign-off, its stage clocked behind the reference
# register. Each first stage takes a fixed chain of delay cells instead.
set block [ord::get_db_block]
set inserted 0
foreach cell [get_cells {u_resets.*.stage1*}] {
  set name [get_full_name $cell]
  set box [[$block findInst $name] getBBox]
  for {set index 0} {$index < $::env(RESET_HOLD_CELLS)} {incr index} {
    insert_buffer -buffer_cell $::env(RESET_HOLD_CELL) -load_pins [get_pins $name/D] \
      -location [list [microns [$box xMin]] [microns [$box yMin]]] \
      -buffer_name reset_hold -net_name reset_hold_net
    incr inserted
  }
}
if {$inserted != 4 * $::env(RESET_HOLD_CELLS)} {
  utl::error FLW 926 "$inserted delay cells ahead of the reset synchronizers, wanted [expr {4 * $::env(RESET_HOLD_CELLS)}]."
}
detailed_placement
check_placement -verbose
utl::info FLW 925 "$inserted delay cells ahead of the four reset synchronizers."
