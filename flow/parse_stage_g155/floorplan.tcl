# Tile outline of the 1.55 GHz speed grade: release 1.3's die and core, set
# explicitly, with the starting utilization reported as measured

# The flow repairs timing in this stage before it sets any dont-use list, and
# without it that repair swapped flops to RVT.
set_dont_use $::env(DONT_USE_CELLS)

# Every flop counts at the area of its scan twin, because the swap follows
# the floorplan, as in release 1.3's outline.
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

set ::env(DIE_AREA) $::env(TILE_DIE_AREA)
set ::env(CORE_AREA) $::env(TILE_CORE_AREA)
unset -nocomplain ::env(CORE_UTILIZATION)
lassign $::env(TILE_CORE_AREA) x1 y1 x2 y2
set core_area [expr {($x2 - $x1) * ($y2 - $y1)}]
lassign $::env(TILE_DIE_AREA) dx1 dy1 dx2 dy2
puts [format "Tile outline: cell area %.1f um2 with scan flops, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area [expr {$x2 - $x1}] [expr {$y2 - $y1}] [expr {$dx2 - $dx1}] [expr {$dy2 - $dy1}] \
  [expr {100.0 * $cell_area / $core_area}]]
