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

# Estimates from the extraction rules
# The platform's wire values misjudge the register tree by tens of
# picoseconds but not the tile spine, so the repairs before routing would
# work on the wrong skew between the tiles and the top's registers.
set_extraction_rules_file -flow $::env(RCX_RULES)

# Tile clock pins off the register tree
# The tree builder would balance the top's registers against the tiles'
# inner registers, behind the farthest tile's pin. The tiles instead get a
# spine of their own, built after the tree by tile_clock.tcl, that reaches
# tile 0 first. The register tree then ends about one tile insertion delay
# after tile 0's pin, which is what the input register needs for hold into
# tile 0, and the splitter budgets, which count from the registers' mean
# arrival, carry less of the clock's derate.
source [file join [file dirname [info script]] layout.tcl]
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set ::tile_clock_pins {}
foreach inst [tiles_in_flow_order] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend ::tile_clock_pins [list $inst [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 920 "[llength $::tile_clock_pins] tile clock pins left to the tile spine."
