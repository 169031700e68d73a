# Clock tree

# Clock gates to the flops' threshold voltage. The RTL's wrapper names the
# kit's RVT gate, and every cell on the clock path is LVT.
set block [ord::get_db_block]
set clock_vt [lindex [split $::env(TAP_CELL_NAME) _] end]
foreach inst [$block getInsts] {
  if {![regexp {^(ICG\w+_ASAP7_75t_)(\w+)$} [[$inst getMaster] getName] -> stem vt] || $vt eq $clock_vt} continue
  $inst swapMaster [[ord::get_db] findMaster $stem$clock_vt]
}

# Clock wires are estimated on M5, as routed, in place of the platform's
# figure for clock nets, which is nearly three times M5's resistance.
set_wire_rc -clock -layer M5
