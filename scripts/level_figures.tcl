# SLVT share and clock tree figures of a routed level at one corner
source [file join [file dirname [info script]] read_levels.tcl]

# The specification's limit on SLVT cells, in percent of the level's cells
set slvt_limit 32.0
# The tile constraints credit the sending tile with at most this much skew
# between the mean clock arrivals of neighbouring tiles, in ps.
set neighbour_skew_limit 30.0

set passed 0
set failed 0
proc verdict {good text} {
  if {$good} {
    puts "pass  $text"
    incr ::passed
  } else {
    puts "FAIL  $text"
    incr ::failed
  }
}

puts "Figures of $level, corner $corner (times in ps)"

# Cells by threshold voltage: the level's own cells, and at the top the
# whole block with every tile as well
proc slvt_share {cells what} {
  set counted 0
  set slvt 0
  foreach cell $cells {
    if {[get_property $cell is_hierarchical]} continue
    set reference [get_property $cell ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $reference]} continue
    incr counted
    if {[string match *_SL $reference]} { incr slvt }
  }
  if {$counted == 0} {
    verdict 0 "no cells found in $what"
    return
  }
  set share [expr {100.0 * $slvt / $counted}]
  verdict [expr {$share <= $::slvt_limit}] [format "SLVT share of %s %.1f%% (%d of %d cells), limit %.0f%%" \
                                              $what $share $slvt $counted $::slvt_limit]
}
slvt_share [get_cells *] $level
if {[llength $tiles]} {
  slvt_share [get_cells -hierarchical *] "the whole block"
}

# Clock insertion delay at the registers
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set groups [clock_insertion $clock]
  set unknown [expr {[dict exists $groups unknown] ? [llength [dict get $groups unknown]] : 0}]
  set groups [dict remove $groups unknown]
  set all [concat {*}[dict values $groups]]
  if {$unknown || ![llength $all]} {
    verdict 0 "clock $clock_name: $unknown register clock pins without a propagated arrival, [llength $all] with one"
    continue
  }
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  verdict 1 [format "clock %s: %d registers, insertion delay %.1f mean, %.1f to %.1f, spread %.1f" \
               $clock_name [llength $all] [mean $all] $low $high [expr {$high - $low}]]

  if {![llength $tiles]} continue
  set means {}
  foreach owner [concat top $tiles] {
    if {![dict exists $groups $owner]} continue
    set values [dict get $groups $owner]
    dict set means $owner [mean $values]
    puts [format "        %-20s %6d registers, mean %6.1f, %6.1f to %6.1f" $owner [llength $values] \
            [dict get $means $owner] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  if {$clock_name ne "clk"} continue

  # Neighbouring tiles
  set worst 0.0
  set worst_pair {}
  foreach left [lrange $tiles 0 end-1] right [lrange $tiles 1 end] {
    if {![dict exists $means $left] || ![dict exists $means $right]} continue
    set offset [expr {abs([dict get $means $right] - [dict get $means $left])}]
    if {$offset >= $worst} {
      set worst $offset
      set worst_pair "$left and $right"
    }
  }
  verdict [expr {$worst <= $neighbour_skew_limit}] \
    [format "clock clk: neighbouring tiles' mean arrivals differ by up to %.1f (%s), limit %.0f of the tile constraints" \
       $worst $worst_pair $neighbour_skew_limit]
}

# Skew between registers joined by a path, with uncertainty and CRPR
puts [format "        worst setup skew between connected registers %.1f" [worst_clock_skew -setup]]

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
