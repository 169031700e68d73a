# Tiles west to east in data-flow order, all R0

source [file join [file dirname [info script]] layout.tcl]

set plan [floorplan_plan]
foreach inst [dict get $plan tiles] origin [dict get $plan origins] {
  $inst setOrient R0
  $inst setOrigin {*}$origin
  $inst setPlacementStatus FIRM
  utl::info FLW 912 [format "%s at %.3f %.3f" [$inst getName] \
    [microns [lindex $origin 0]] [microns [lindex $origin 1]]]
}

# Tile-to-tile nets cross the channels as straight wires. A repair buffer on
# one could only stand outside the channel, far off the wire, so the repairs
# leave these nets alone; the tiles' port budgets cover them.
set joined 0
foreach net [[ord::get_db_block] getNets] {
  set blocks [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] isBlock}]
  if {$blocks eq {1 1} && [llength [$net getBTerms]] == 0} {
    $net setDoNotTouch 1
    incr joined
  }
}
utl::info FLW 915 "$joined tile-to-tile nets kept as wires."

source [file join [file dirname [info script]] keepouts.tcl]

source [file join [file dirname [info script]] regions.tcl]
