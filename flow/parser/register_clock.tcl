# Port register lead
# Each leaf of the core clock tree that clocks no port register gets one
# buffer more, so that the splitter input register and the result register,
# which hold the port budgets, lead the registers' mean arrival. The input
# register then needs less hold delay from its pins, the result register has
# more setup time to its pins, and the later core registers leave the tiles'
# outputs to them more time. The lead must stay within the sign-off limit on
# the spread of the port registers about the mean.
set port_registers {u_input.packet_* u_input.valid_sampled* u_aligner.res_*}

proc is_port_register {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set leaves {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set registers 0
  set ports 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential]} {
      continue
    }
    incr registers
    incr ports [is_port_register [$inst getName] $port_registers]
  }
  set clocks [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] clocks]
  if {$registers > 0 && $ports == 0 && "clk" in [lmap clock $clocks {get_name $clock}]} {
    lappend leaves [$driver getInst]
  }
}

foreach leaf $leaves {
  set input [lindex [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set box [$leaf getBBox]
  insert_buffer -buffer_cell $::env(PORT_REGISTER_LEAD_BUFFER) \
    -load_pins [get_pins [$leaf getName]/[[$input getMTerm] getName]] \
    -location [list [microns [$box xMin]] [microns [$box yMin]]] \
    -buffer_name core_clock_lag -net_name core_clock_lag_net
}
utl::info FLW 922 "[llength $leaves] core register leaves delayed behind the port registers."

# Wide clock wires
# The input register's branch runs the length of the west strip, so its delay
# is mostly wire, which slows down less from the fast corner to the slow one
# than the cells of the core registers' branches do: the input register then
# leads the mean less at the fast corner, where hold is timed, than at the
# slow one. Wires of double width and spacing on every register tree net
# shift the branch towards its cells.
create_ndr -name register_clock -width *2 -spacing *2
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch] && [$net getFirstOutput] ne "NULL"} {
    assign_ndr -ndr register_clock -net [$net getName]
  }
}
