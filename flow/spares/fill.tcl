# Fill: the old fillers back in their places, new ones in the gaps
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_3_route.odb $::env(SPARES_START_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(SPARES_PREFIX)

# Rows taken by spares and ties
set taken [dict create]
foreach inst [$block getInsts] {
  if {[string match ${prefix}_* [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Old fillers
set fillers [open $::env(RESULTS_DIR)/7_fillers.tsv]
set restored 0
set dropped {}
while {[gets $fillers line] >= 0} {
  lassign [split $line "\t"] name master x y orient
  set width [[$db findMaster $master] getWidth]
  set clear 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {[lindex $span 0] < $x + $width && $x < [lindex $span 1]} {
        set clear 0
        break
      }
    }
  }
  if {!$clear} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $fillers
set dropped_list [open $::env(RESULTS_DIR)/7_fillers_dropped.txt w]
puts $dropped_list [join $dropped "\n"]
close $dropped_list
utl::info FLW 971 "$restored fillers restored, [llength $dropped] under spares dropped."

filler_placement -prefix ${prefix}_fill_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
