# ECO placement: the new cells only, every start cell locked
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_1_patch.odb $::env(ECO_START_SDC)
set block [ord::get_db_block]

set new {}
set held {}
foreach inst [$block getInsts] {
  if {[string match $::env(ECO_PREFIX)* [$inst getName]]} {
    lappend new $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Start places
# A new cell starts at the mean of the pins that it connects, counting only
# the new cells placed in the rounds before.
set placed [dict create]
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner eq $inst} {
          continue
        }
        if {[string match $::env(ECO_PREFIX)* [$owner getName]] && ![dict exists $placed [$owner getName]]} {
          continue
        }
        set box [$owner getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new {
  if {![dict exists $placed [$inst getName]]} {
    utl::error FLW 944 "[$inst getName] connects to nothing placed."
  }
}

detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::info FLW 945 "[llength $new] new cells placed, [llength $held] start cells held."

write_db $::env(RESULTS_DIR)/7_2_place.odb
