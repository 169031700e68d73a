# Die and core of the 1.55 GHz speed grade: release 1.3's die, set
# explicitly, and the tile row, strips and core that release 1.3's floorplan
# derives in it from the tile's outline

source [file join [file dirname [info script]] .. parser floorplan.tcl]

set derived [lmap value $::env(DIE_AREA) {format %.3f $value}]
set fixed [lmap value $::env(TOP_DIE_AREA) {format %.3f $value}]
if {$derived ne $fixed} {
  utl::error FLW 930 "The floorplan's die $derived is not release 1.3's $fixed."
}
set ::env(DIE_AREA) $::env(TOP_DIE_AREA)
utl::info FLW 931 "Die set to release 1.3's: $fixed um"
