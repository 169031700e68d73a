# Clock tree

# Clock gates to the flops' threshold voltage, as every cell on the clock
# path is LVT while synthesis takes the kit's RVT gate.
set clock_vt [lindex [split $::env(TAP_CELL_NAME) _] end]
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(ICG\w+_ASAP7_75t_)(\w+)$} [[$inst getMaster] getName] -> stem vt] || $vt eq $clock_vt} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $stem$clock_vt]
}

# Clock wires are estimated on M5, where they are routed, in place of the
# platform's figure, which is nearly three times M5's resistance.
set_wire_rc -clock -layer M5
