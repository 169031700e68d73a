# After the clock tree

# Shift paths within clock leaves
source [file join [file dirname [info script]] scan_config.tcl]
source [file join [file dirname [info script]] .. common scan_reorder.tcl]

# Repair
# The constraints are read again with the tree built, so that the port
# budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(TILE_SDC)
set_propagated_clock [all_clocks]

# In scan shift the resets are synchronous inputs with a hold check into
# their synchronizers, which the functional constraints waive. The flow
# times the functional mode alone, so it takes the waiver back to pad them.
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
estimate_parasitics -placement

repair_timing_helper

# Clock buffers onto the strap columns
# Each clock buffer draws up to 70 uA into one spot of the 18 nm M1 and M2
# rails, and the first IR map peaked at leaf buffers halfway between two via
# stacks. Each buffer is moved sideways to straddle the nearest VDD and VSS
# pair of M5 straps, so that its current goes straight into their stacks.
# A column takes one clock buffer in three rows, because three buffers
# pulled onto one stack drew 180 uA from it. A buffer with no free column
# within 3 um stays where it is. The detailed placement below legalizes the
# moves.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
set straps {}
foreach net_name {VDD VSS} {
  foreach box [[lindex [[$block findNet $net_name] getSWires] 0] getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m5} continue
    dict lappend straps $net_name [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
  }
}
set columns {}
foreach power [dict get $straps VDD] {
  lassign $power x y_min y_max
  set nearest {}
  foreach ground [dict get $straps VSS] {
    if {[lindex $ground 1] > $y_max || [lindex $ground 2] < $y_min} continue
    if {$nearest eq "" || abs([lindex $ground 0] - $x) < abs([lindex $nearest 0] - $x)} {
      set nearest $ground
    }
  }
  lappend columns [list [expr {($x + [lindex $nearest 0]) / 2}] \
    [expr {max($y_min, [lindex $nearest 1])}] [expr {min($y_max, [lindex $nearest 2])}]]
}

set clock_masters [lmap name [concat $::env(CTS_BUF_LIST) $::env(CTS_ROOT_BUF)] {[ord::get_db] findMaster $name}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
set taken {}
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ni $clock_masters} continue
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set drives_clock 1 }
  }
  if {!$drives_clock} continue
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [$box yMin]
  set row [expr {$y / $row_height}]
  set target {}
  foreach column $columns {
    lassign $column x y_min y_max
    if {$y < $y_min || $y > $y_max || abs($x - $center) > $reach} continue
    if {[dict exists $taken $x,$row]} continue
    if {$target eq "" || abs($x - $center) < abs($target - $center)} { set target $x }
  }
  if {$target eq ""} continue
  foreach neighbour [list [expr {$row - 1}] $row [expr {$row + 1}]] { dict set taken $target,$neighbour 1 }
  set width [expr {[$box xMax] - [$box xMin]}]
  set sites [expr {round(double($target - $width / 2 - [$core xMin]) / $site_width)}]
  set x [expr {min(max([$core xMin] + $sites * $site_width, [$core xMin]), [$core xMax] - $width)}]
  if {$x == [$box xMin]} continue
  $inst setLocation $x $y
  incr moved
}
puts "Clock buffers moved onto strap columns: $moved"

detailed_placement
check_placement -verbose
