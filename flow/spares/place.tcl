# Spare cells: clusters placed in the gaps of the fill, every start cell locked
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SPARES_START_ODB) $::env(SPARES_START_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(SPARES_PREFIX)
set physical {FILLER* DECAP* TAPCELL* TIE*}

# Fillers
# They are taken out here and laid again after the ties are placed, each in
# its old place unless a spare now stands there.
set fillers [open $::env(RESULTS_DIR)/7_fillers.tsv w]
set removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $::env(FILL_CELLS)} {
    continue
  }
  puts $fillers [join [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]] "\t"]
  odb::dbInst_destroy $inst
  incr removed
}
close $fillers
utl::info FLW 960 "$removed fillers taken out."

# Logic cells
# Every placed standard cell that is not fill, tap or tie, at its centre
set xs {}
set ys {}
set names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set skip 0
  foreach pattern $physical {
    if {[string match $pattern [$master getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  set box [$inst getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend names [$inst getName]
}
set count [llength $names]
utl::info FLW 961 "$count logic cells."

# Rotator cells
# The fan-in cone of the ports in SPARES_SMALL_PORTS back to the registers.
# Clusters among these cells are small, since their routing is the densest.
set small [dict create]
set small_ports [expr {[info exists ::env(SPARES_SMALL_PORTS)] ? $::env(SPARES_SMALL_PORTS) : {}}]
set pending {}
foreach bterm [$block getBTerms] {
  foreach pattern $small_ports {
    if {[string match $pattern [$bterm getName]]} {
      lappend pending [$bterm getNet]
    }
  }
}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $small [$inst getName]] || [[$inst getMaster] isSequential]} {
      continue
    }
    dict set small [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
  }
}
utl::info FLW 962 "[dict size $small] cells in the cone of the ports $small_ports."

# Cluster sites
# The first site is the logic cell nearest the middle of the logic, and each
# next one the logic cell farthest from every site so far, by Manhattan
# distance, so that the largest distance from a logic cell to a site is kept
# short for the number of sites.
set middle_x [expr {[tcl::mathop::+ {*}$xs] / double($count)}]
set middle_y [expr {[tcl::mathop::+ {*}$ys] / double($count)}]
set best 0
set best_distance 1e18
for {set i 0} {$i < $count} {incr i} {
  set distance [expr {abs([lindex $xs $i] - $middle_x) + abs([lindex $ys $i] - $middle_y)}]
  if {$distance < $best_distance} {
    set best $i
    set best_distance $distance
  }
}
set nearest [lrepeat $count 1e18]
set sites {}
for {set cluster 0} {$cluster < $::env(SPARES_CLUSTERS)} {incr cluster} {
  set site_x [lindex $xs $best]
  set site_y [lindex $ys $best]
  lappend sites [list $site_x $site_y]
  set farthest -1
  for {set i 0} {$i < $count} {incr i} {
    set distance [expr {min([lindex $nearest $i], abs([lindex $xs $i] - $site_x) + abs([lindex $ys $i] - $site_y))}]
    lset nearest $i $distance
    if {$distance > $farthest} {
      set farthest $distance
      set best $i
    }
  }
}
utl::info FLW 963 [format "%d sites by farthest cell, every logic cell within %.1f um of one." \
  [llength $sites] [expr {$farthest / double([$block getDbUnitsPerMicron])}]]

# Centring
# Each site then moves to the logic cell nearest the Manhattan centre of the
# cells nearest to it, the middle of their extent along both diagonals, which
# pulls sites off the edges. A round is kept only if the largest distance
# falls.
proc site_distances {xs ys sites} {
  set owners {}
  set largest 0
  foreach x $xs y $ys {
    set best_distance 1e18
    set owner 0
    set index 0
    foreach site $sites {
      set distance [expr {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1])}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set owner $index
      }
      incr index
    }
    lappend owners $owner
    set largest [expr {max($largest, $best_distance)}]
  }
  return [list $owners $largest]
}
lassign [site_distances $xs $ys $sites] owners largest
for {set round 0} {$round < $::env(SPARES_CENTRING_ROUNDS)} {incr round} {
  set bounds [lrepeat [llength $sites] {1e18 -1e18 1e18 -1e18}]
  foreach x $xs y $ys owner $owners {
    lassign [lindex $bounds $owner] u_low u_high v_low v_high
    lset bounds $owner [list [expr {min($u_low, $x + $y)}] [expr {max($u_high, $x + $y)}] \
      [expr {min($v_low, $x - $y)}] [expr {max($v_high, $x - $y)}]]
  }
  set centres {}
  foreach bound $bounds {
    lassign $bound u_low u_high v_low v_high
    set u [expr {($u_low + $u_high) / 2.0}]
    set v [expr {($v_low + $v_high) / 2.0}]
    lappend centres [list [expr {($u + $v) / 2.0}] [expr {($u - $v) / 2.0}]]
  }
  set moved {}
  foreach centre $centres {
    lappend moved [list 1e18 0 0]
  }
  foreach x $xs y $ys owner $owners {
    lassign [lindex $centres $owner] centre_x centre_y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < [lindex $moved $owner 0]} {
      lset moved $owner [list $distance $x $y]
    }
  }
  set candidate {}
  foreach site $moved {
    lappend candidate [lrange $site 1 2]
  }
  lassign [site_distances $xs $ys $candidate] candidate_owners candidate_largest
  if {$candidate_largest >= $largest} {
    break
  }
  set sites $candidate
  set owners $candidate_owners
  set largest $candidate_largest
}
utl::info FLW 972 [format "After %d rounds of centring, every logic cell within %.1f um of a site." \
  $round [expr {$largest / double([$block getDbUnitsPerMicron])}]]

# Kind of each site
# A site is small when most logic cells within SPARES_SMALL_RADIUS of it are
# in the rotator's cone.
set radius [expr {[info exists ::env(SPARES_SMALL_RADIUS)] ? $::env(SPARES_SMALL_RADIUS) * [$block getDbUnitsPerMicron] : 0}]
set kinds {}
foreach site $sites {
  lassign $site site_x site_y
  set near 0
  set in_cone 0
  for {set i 0} {$i < $count} {incr i} {
    if {abs([lindex $xs $i] - $site_x) + abs([lindex $ys $i] - $site_y) <= $radius} {
      incr near
      if {[dict exists $small [lindex $names $i]]} {
        incr in_cone
      }
    }
  }
  lappend kinds [expr {2 * $in_cone > $near ? "small" : "full"}]
}

# Spares
# Each cell starts at its site, and the legalizer moves it to the nearest
# free sites of the rows.
set table [open $::env(RESULTS_DIR)/7_spares.tsv w]
puts $table [join {cluster kind site_x_um site_y_um cell master} "\t"]
set new {}
set cluster_index 0
foreach site $sites kind $kinds {
  lassign $site site_x site_y
  set cells [expr {$kind eq "small" ? $::env(SPARES_SMALL_CLUSTER) : $::env(SPARES_CLUSTER)}]
  set cluster [format %02d $cluster_index]
  incr cluster_index
  set serial 0
  foreach cell $cells {
    set master [$db findMaster $cell$::env(SPARES_CELL_SUFFIX)]
    if {$master eq "NULL"} {
      utl::error FLW 964 "No master $cell$::env(SPARES_CELL_SUFFIX)."
    }
    set name ${prefix}_${cluster}_[string tolower [regsub {x[0-9p]+$} $cell {}]]_$serial
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$site_x - [$master getWidth] / 2}] [expr {$site_y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend new $inst
    puts $table [join [list $cluster $kind [expr {$site_x / 1000.0}] [expr {$site_y / 1000.0}] $name [$master getName]] "\t"]
    incr serial
  }
}
close $table
global_connect

# Legalize the spares alone
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${prefix}_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::info FLW 965 "[llength $new] spare cells in [llength $sites] clusters placed, [llength $held] start cells held."

write_db $::env(RESULTS_DIR)/7_1_spares.odb
