# Clock tree

# Clock gates to the threshold voltage of the clock buffers. The RTL's
# wrapper names the kit's RVT gate.
set block [ord::get_db_block]
set clock_vt [lindex [split [lindex $::env(CTS_BUF_LIST) 0] _] end]
foreach inst [$block getInsts] {
  if {![regexp {^(ICG\w+_ASAP7_75t_)(\w+)$} [[$inst getMaster] getName] -> stem vt] || $vt eq $clock_vt} continue
  $inst swapMaster [[ord::get_db] findMaster $stem$clock_vt]
}

# Clock wires are estimated on M5, as routed, in place of the platform's
# figure for clock nets, which is nearly three times M5's resistance.
set_wire_rc -clock -layer M5
