# Worst setup slack of each pipeline cycle of the routed tile
set ::env(LEVEL) parse_stage
set ::env(CORNER) slow
source [file join [file dirname [info script]] read_levels.tcl]

# Data pins of the registers whose instance names match a pattern
proc register_inputs {pattern} {
  set found {}
  foreach pin [all_registers -data_pins] {
    if {[string match $pattern/D [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

# Worst setup path into a set of endpoints, as {slack startpoint endpoint}
proc worst_path {options} {
  set worst {}
  foreach path [find_timing_paths {*}$options -path_delay max -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# Cycles by the registers that end them
# Cycle 5 ends in the next tile's R0, so inside one tile it is the path from
# R4 to the out_* pins, and the in_* pins to R0 are the rest of that cycle.
set cycles {}
lappend cycles "1, R0 to R1" [register_inputs r1_*]
lappend cycles "2, R1 to R2" [register_inputs r2_*]
lappend cycles "3, R2 to R3" [register_inputs r3_*]
lappend cycles "4, R3 to R4" [register_inputs r4_*]
lappend cycles "5, R4 to out_*" [get_ports out_*]
lappend cycles "5, in_* to R0" [register_inputs r0_*]

puts "Setup slack by cycle of $level, corner $corner (ps)"
set failed 0
foreach {name endpoints} $cycles {
  if {[llength $endpoints] == 0} {
    puts [format "FAIL  cycle %-16s no endpoint matched" $name]
    incr failed
    continue
  }
  set worst [worst_path [list -to $endpoints]]
  if {$worst eq {}} {
    puts [format "FAIL  cycle %-16s no constrained path" $name]
    incr failed
    continue
  }
  puts [format "cycle %-16s %5d endpoints  slack %7.1f  %s -> %s" $name [llength $endpoints] {*}$worst]
}

# Lookahead broadcast, R1 to R2 registers only
set r1_cells [get_cells -of_objects [register_inputs r1_*]]
set r2_inputs [register_inputs r2_*]
if {[llength $r1_cells] == 0 || [llength $r2_inputs] == 0} {
  puts "FAIL  R1 to R2 has no registers"
  exit 1
}
set worst [worst_path [list -from $r1_cells -to $r2_inputs]]
if {$worst eq {}} {
  puts "FAIL  R1 to R2 has no constrained path"
  exit 1
}
puts [format "R1 to R2 registers     slack %7.1f  %s -> %s" {*}$worst]

if {$failed} {
  exit 1
}
