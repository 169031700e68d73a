# Half-pitch straps
# Each clock buffer draws up to 70 uA into one spot of the 18 nm M1 and M2
# rails, and the window registers and the rotator draw about five times the
# table's current per square micron. The first IR map peaked in the
# datapath; with extra straps there alone, the next peak was three clock
# leaf buffers side by side in the table region, on the uniform grid. So
# over the whole core we add a second VDD and VSS pair of M5 straps halfway
# between the grid's own pairs, each with copies of the via stacks that the
# grid put under its neighbour. That halves the rail length to the nearest
# stack and the current through each stack and M5 strap, wherever the tree
# builder puts its buffers.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set boxes [$swire getWires]

  # Grid straps of this net
  set straps {}
  foreach box $boxes {
    if {[$box isVia]} continue
    if {[$box getTechLayer] eq $m5} { lappend straps $box }
  }
  set straps [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $straps]
  set pitch [expr {[[lindex $straps 1] xMin] - [[lindex $straps 0] xMin]}]
  set shift [expr {$pitch / 2}]

  set reach [expr {round(0.1 * $dbu)}]
  set added 0
  foreach strap $straps {
    set x_min [expr {[$strap xMin] + $shift}]
    set x_max [expr {[$strap xMax] + $shift}]
    if {$x_max > [$core xMax]} continue
    set start [$strap yMin]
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
  puts [format "Half-pitch straps: %d M5 straps added to %s" $added $net_name]
}
