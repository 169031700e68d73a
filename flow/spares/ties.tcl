# Tie cells: one tie-low cell in each cluster holds every spare input
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_1_spares.odb $::env(SPARES_START_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(SPARES_PREFIX)
lassign $::env(SPARES_TIE_CELL) tie_master_name tie_pin
set tie_master [$db findMaster $tie_master_name]
if {$tie_master eq "NULL"} {
  utl::error FLW 966 "No master $tie_master_name."
}

# Spares by cluster
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^${prefix}_(\\d+)_" [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}

# A tie at the middle of each cluster
# Inputs, the spare flops' clock, scan enable and scan input included, are
# tied low, so that no spare switches and no flop is a clock sink.
set ties {}
set nets [open $::env(RESULTS_DIR)/7_spare_nets.txt w]
dict for {cluster insts} $clusters {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set tie [odb::dbInst_create $block $tie_master ${prefix}_${cluster}_tie]
  $tie setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$tie_master getWidth] / 2}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$tie_master getHeight] / 2}]
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${prefix}_${cluster}_tie_low]
  [$tie findITerm $tie_pin] connect $net
  set pins 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
        $iterm connect $net
        incr pins
      }
    }
  }
  puts $nets [$net getName]
  lappend ties $tie
  utl::info FLW 967 "Cluster $cluster: [llength $insts] spares, $pins inputs tied low."
}
close $nets
global_connect

# Legalize the ties alone
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $ties} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::info FLW 968 "[llength $ties] tie cells placed."

write_db $::env(RESULTS_DIR)/7_2_ties.odb
