# Channels and the east margin hold no cells

source [file join [file dirname [info script]] layout.tcl]

set plan [floorplan_plan]
set block [ord::get_db_block]
set top [lindex [dict get $plan core] 3]
set bottom [dict get $plan south]
set edges {}
foreach inst [dict get $plan tiles] {
  set box [$inst getBBox]
  lappend edges [$box xMin] [$box xMax]
}
lappend edges [lindex [dict get $plan die] 2]

foreach {east_of_tile west_of_next} [lrange $edges 1 end] {
  odb::dbBlockage_create $block $east_of_tile $bottom $west_of_next $top
  utl::info FLW 913 [format "Keep-out %.3f to %.3f um" [microns $east_of_tile] [microns $west_of_next]]
}
