# Datapath straps
# The window registers, the rotator and their clock leaves draw about five
# times the table's current per square micron, so the first IR map peaked
# there. Over that region we add a second VDD and VSS pair of M5 straps
# halfway between the grid's own pairs, each with copies of the via stacks
# that the grid put under its neighbour. That halves the rail length to the
# nearest stack and the current through each stack and M5 strap. The table
# region keeps the uniform grid and its M5 tracks.

set datapath_bottom 94.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set bottom_dbu [expr {round($datapath_bottom * $dbu)}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set boxes [$swire getWires]

  # Grid straps of this net
  set straps {}
  set m6_straps {}
  foreach box $boxes {
    if {[$box isVia]} continue
    if {[$box getTechLayer] eq $m5} { lappend straps $box }
    if {[$box getTechLayer] eq $m6 && [$box yMax] <= $bottom_dbu} { lappend m6_straps $box }
  }
  set straps [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $straps]
  set pitch [expr {[[lindex $straps 1] xMin] - [[lindex $straps 0] xMin]}]
  set shift [expr {$pitch / 2}]

  # The new straps start on the last M6 strap of the net below the datapath,
  # so both of their ends are held by M6.
  set start 0
  foreach box $m6_straps { set start [expr {max($start, [$box yMin])}] }

  set reach [expr {round(0.1 * $dbu)}]
  set added 0
  foreach strap $straps {
    set x_min [expr {[$strap xMin] + $shift}]
    set x_max [expr {[$strap xMax] + $shift}]
    if {$x_max > [$core xMax]} continue
    set y_top [$strap yMax]

    # Via stacks and M5 to M6 vias of the neighbour, from M2 up, with the
    # M3 patches that the grid adds to keep each stack's M3 rectangular
    foreach box $boxes {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] eq "M1"} continue
        lassign [$box getViaXY] x y
        if {$x < [$strap xMin] - $reach || $x > [$strap xMax] + $reach} continue
        if {$y < $start || $y > $y_top} continue
        odb::dbSBox_create $swire $via [expr {$x + $shift}] $y [$box getWireShapeType]
      } elseif {[$box getWireShapeType] eq "DRCFILL"} {
        if {[$box xMin] < [$strap xMin] - $reach || [$box xMax] > [$strap xMax] + $reach} continue
        if {[$box yMin] < $start || [$box yMax] > $y_top} continue
        odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] \
          [expr {[$box xMax] + $shift}] [$box yMax] DRCFILL
      }
    }

    odb::dbSBox_create $swire $m5 $x_min $start $x_max $y_top [$strap getWireShapeType]
    incr added
  }
  puts [format "Datapath straps: %d M5 straps added to %s from y = %.2f um" \
    $added $net_name [expr {double($start) / $dbu}]]
}
