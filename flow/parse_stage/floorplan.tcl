# Tile outline

# The flow repairs timing in this stage before it sets any dont-use list, and
# without it that repair swapped flops to RVT.
set_dont_use $::env(DONT_USE_CELLS)

# The outline counts every flop at the area of its scan twin, because the
# swap follows the floorplan and 62% is meant for the netlist that is placed.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFF([HL])QN} [$master getName] {SDF\1} scan_name]} {
    set master [$db findMaster $scan_name]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set cell_area [expr {$cell_area / $dbu / $dbu}]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core_area [expr {$cell_area / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_width [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
set sites [expr {int(ceil($core_width / $site_width))}]
set core_width [expr {$sites * $site_width}]

set rows [expr {int(ceil($core_area / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]

set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset ::env(CORE_UTILIZATION)

puts [format "Tile outline: cell area %.1f um2 with scan flops, core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $core_width $core_height $rows $sites $die_width $die_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
