# Tile pins

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc port_field {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} { return [list $base $bit] }
  return [list $name 0]
}

# Track positions in microns along an edge, between low and high. With a step
# the positions are packed from the high end on every step-th track, otherwise
# they are spread evenly.
proc edge_tracks {tech block layer_name axis low high count {step 0}} {
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  set dbu [$block getDbUnitsPerMicron]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set usable {}
  foreach track $tracks {
    if {$track >= $low && $track <= $high} { lappend usable $track }
  }
  set needed [expr {$step > 0 ? ($count - 1) * $step + 1 : $count}]
  if {[llength $usable] < $needed} {
    utl::error FLW 901 "$count pins need more than the [llength $usable] $layer_name tracks of the edge"
  }
  set positions {}
  if {$step > 0} {
    set top [expr {[llength $usable] - 1}]
    for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
      lappend positions [expr {[lindex $usable [expr {$top - $i * $step}]] / double($dbu)}]
    }
    return $positions
  }
  set spread [expr {double([llength $usable] - 1) / max($count - 1, 1)}]
  for {set i 0} {$i < $count} {incr i} {
    lappend positions [expr {[lindex $usable [expr {int(round($i * $spread))}]] / double($dbu)}]
  }
  return $positions
}

# West and east edges
# The placer stacks the window's registers and rotator in the north of the
# tile and the table below them, so the stage pins are packed from the north
# corner on every second M4 track, over that datapath. Far pins cost the
# rotator's outputs long wires. From the south the small fields come first,
# next to the table, then the window bit by bit, so that each byte's rotator
# wires run north and south.
set field_order {valid done state offset pos meta window}
set west {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match in_* $name]} continue
  lassign [port_field $name] base bit
  set rank [lsearch -exact $field_order [string range $base 3 end]]
  if {$rank < 0} {
    utl::warn FLW 902 "Input $name has no place in the field order, so it goes ahead of the window"
    set rank [expr {[llength $field_order] - 1.5}]
  }
  lappend west [list $rank $bit $name]
}
set west [lsort -real -index 0 [lsort -integer -index 1 $west]]

set corner_gap [expr {int(1.0 * $dbu)}]
set ys [edge_tracks $tech $block M4 y [expr {[$die yMin] + $corner_gap}] \
  [expr {[$die yMax] - $corner_gap}] [llength $west] 2]
set west_x [expr {[$die xMin] / double($dbu)}]
set east_x [expr {[$die xMax] / double($dbu)}]
foreach entry $west y $ys {
  set input [lindex $entry 2]
  set output out_[string range $input 3 end]
  if {[$block findBTerm $output] eq "NULL"} {
    utl::error FLW 903 "Input $input has no output $output"
  }
  place_pin -pin_name $input -layer M4 -location [list $west_x $y] -force_to_die_boundary
  place_pin -pin_name $output -layer M4 -location [list $east_x $y] -force_to_die_boundary
}

# South edge
# Ring input at the west end and ring output at the east end, so that the
# ring runs straight from one tile to the next across the channel. Chain k's
# scan pins stand over the k-th eighth of the width, where its flops are
# stitched, and the ring chain's beside the ring clock.
set south_order {ring_in_* ring_clk ring_rst_n result* clk rst_n scan_en test_mode ring_out_*}
set south {}
set chain_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match in_* $name] || [string match out_* $name]} continue
  lassign [port_field $name] base bit
  if {$base in {scan_in scan_out}} {
    lappend chain_pins [list $base $bit $name]
    continue
  }
  set rank -1
  foreach pattern $south_order {
    incr rank
    if {[string match $pattern $base]} break
  }
  if {![string match [lindex $south_order $rank] $base]} {
    utl::warn FLW 904 "Port $name has no place in the south order, so it goes beside the results"
    set rank [expr {[lsearch -exact $south_order result*] + 0.5}]
  }
  lappend south [list $rank $bit $name]
}
set south [lsort -real -index 0 [lsort -integer -index 1 $south]]

set count [llength $south]
set keyed {}
set ring_key 0.0
set index 0
foreach entry $south {
  set key [expr {($index + 0.5) / $count}]
  if {[lindex $entry 2] eq "ring_clk"} { set ring_key $key }
  lappend keyed [list $key [lindex $entry 2]]
  incr index
}
set core_chains [expr {[llength $chain_pins] / 2 - 1}]
foreach entry $chain_pins {
  lassign $entry base bit name
  set side [expr {$base eq "scan_in" ? 0.25 : 0.75}]
  if {$bit == $core_chains} {
    set key [expr {$ring_key + ($side - 0.5) / $count}]
  } else {
    set key [expr {($bit + $side) / $core_chains}]
  }
  lappend keyed [list $key $name]
}
set keyed [lsort -real -index 0 $keyed]

set xs [edge_tracks $tech $block M5 x [expr {[$die xMin] + $corner_gap}] \
  [expr {[$die xMax] - $corner_gap}] [llength $keyed]]
set south_y [expr {[$die yMin] / double($dbu)}]
foreach entry $keyed x $xs {
  place_pin -pin_name [lindex $entry 1] -layer M5 -location [list $x $south_y] -force_to_die_boundary
}

puts "Pins placed: [llength $west] west, [llength $west] east, [llength $keyed] south"
