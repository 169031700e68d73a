# Die and core from the tile row

source [file join [file dirname [info script]] layout.tcl]

set plan [floorplan_plan]
set ::env(DIE_AREA) [lmap value [dict get $plan die] {microns $value}]
set ::env(CORE_AREA) [lmap value [dict get $plan core] {microns $value}]

lassign [dict get $plan die] x1 y1 x2 y2
utl::info FLW 910 [format "Die %.3f x %.3f um, aspect %.4f" \
  [microns $x2] [microns $y2] [expr {double($x2) / $y2}]]
utl::info FLW 911 [format "Tiles %.3f x %.3f um, channels %.3f um, west strip %.3f um, south strip %.3f um, north margin %.3f um, east margin %.3f um" \
  [microns [dict get $plan tile_width]] [microns [dict get $plan tile_height]] \
  [microns [dict get $plan channel]] [microns [dict get $plan west]] \
  [microns [dict get $plan south]] [microns [dict get $plan north]] [microns [dict get $plan east]]]
