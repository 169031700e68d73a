# Reference register of the port budgets at one corner

# Early and late clock arrival at each rising-edge register of a clock at one
# corner, as {pin {early late}}. Hardened tiles and clock gates are no sinks.
proc corner_arrivals {clock corner} {
  set head "($clock ^) r "
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {1 in [lmap output $outputs {sta::is_clock $output}]} continue
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      utl::error FLW 930 "No clock arrival at [get_full_name $pin] at the $corner corner."
    }
    dict set arrivals [get_full_name $pin] [list $early $late]
  }
  if {![dict size $arrivals]} {
    utl::error FLW 931 "No register of $clock at the $corner corner."
  }
  return $arrivals
}

# The register nearest the mean of the midway arrivals, as sign-off takes it
# with that corner alone; ties go to the first name.
proc corner_reference {clock corner} {
  set arrivals [corner_arrivals $clock $corner]
  set midway [dict map {pin times} $arrivals {expr {([lindex $times 0] + [lindex $times 1]) / 2}}]
  set mean [expr {[tcl::mathop::+ {*}[dict values $midway]] / [dict size $midway]}]
  set ranked [lmap {pin time} $midway {list [expr {abs($time - $mean)}] $pin}]
  set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  return [list $pin [dict get $arrivals $pin]]
}
