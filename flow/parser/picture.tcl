# Floorplan pictures of the top, drawn from the floorplan DEF
# One of the tile row, strips, keep-outs and pins below the top straps, and one
# of M6 to M8 at the south-west corner of the first tile, where the M7 straps
# meet the tile's M6 supply pins and the M8 straps.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/2_floorplan.def
set prefix $::env(REPORTS_DIR)/2_floorplan

set hidden {}
foreach layer {M7 V7 M8 V8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 2400 {*}$hidden $prefix.tiles.png

# Display options persist from one picture to the next.
set hidden {}
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5} {
  lappend hidden -display_option [list Layers/$layer false]
}
foreach layer {M7 V7 M8} {
  lappend hidden -display_option [list Layers/$layer true]
}
lappend hidden -display_option {Layers/V8 false} -display_option {Layers/M9 false}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {![info exists corner] || [$box xMin] < [lindex $corner 0]} {
      set corner [list [$box xMin] [$box yMin]]
    }
  }
}
lassign [lmap value $corner {ord::dbu_to_microns $value}] x y
save_image -width 1600 -area [list [expr {$x - 20}] [expr {$y - 20}] [expr {$x + 20}] [expr {$y + 20}]] \
  {*}$hidden $prefix.grid.png
