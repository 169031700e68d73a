# Top pins of the 1.55 GHz speed grade: every signal pin where release 1.3's
# top has it (top run 21), from the table that scripts/pin_table.py wrote from
# that layout. Release 1.3's own pin script places the result and south-edge
# pins by the I/O placer, which follows the netlist and placement, so a new
# netlist would move them. Each pin is FIRM, and a port without a row, or a
# row without a port, stops the flow.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set table [file join [file dirname [info script]] pins.tsv]
set stream [open $table]
set units ""
set rows [dict create]
while {[gets $stream line] >= 0} {
  if {[regexp {^# .* (\d+) per micron} $line -> per_micron]} {
    set units $per_micron
    continue
  }
  if {[string match #* $line] || $line eq ""} continue
  lassign [split $line \t] name layer x1 y1 x2 y2
  dict set rows $name [list $layer $x1 $y1 $x2 $y2]
}
close $stream
if {$units eq ""} {
  utl::error FLW 940 "$table gives no DEF units."
}

set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $rows $name]} {
    utl::error FLW 941 "Port $name has no position in $table."
  }
  lassign [dict get $rows $name] layer_name x1 y1 x2 y2
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    utl::error FLW 942 "Layer $layer_name of port $name is not in the technology."
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set scale [expr {double($dbu) / $units}]
  odb::dbBox_create $bpin $layer [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}] \
    [expr {round($x2 * $scale)}] [expr {round($y2 * $scale)}]
  $bpin setPlacementStatus FIRM
  dict unset rows $name
  incr placed
}
if {[dict size $rows]} {
  utl::error FLW 943 "Rows of $table without a port: [dict keys $rows]"
}
utl::info FLW 944 "$placed pins placed as in release 1.3's top."
