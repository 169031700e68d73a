# Splitter port slacks of the top, timed flat under one constraints file
source [file join [file dirname [info script]] read_levels.tcl]

if {$level ne "parser"} {
  puts "FAIL  the splitter ports are the top's, not $level's"
  exit 1
}
set output [level_input OUT]

# Port groups as the flat-timing check forms them
set groups [list \
  win_valid [list -from [get_ports win_valid]] \
  win_data [list -from [get_ports win_data*]] \
  win_meta [list -from [get_ports win_meta*]] \
  results [list -to [get_ports {res_valid res_vector* res_meta*}]]]

proc worst_slack_of {options side} {
  set worst ""
  foreach end [find_timing_paths {*}$options -path_delay $side -group_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.3f $worst]
}

set stream [open $output w]
puts $stream "# parser at $corner, flat, under $timing_sdc"
puts $stream "kind\tname\tdirection\tsetup\thold"
foreach {name options} $groups {
  set direction [expr {[lindex $options 0] eq "-from" ? "input" : "output"}]
  puts $stream "group\t$name\t$direction\t[worst_slack_of $options max]\t[worst_slack_of $options min]"
}
close $stream
puts "wrote $output: [expr {[llength $groups] / 2}] splitter port groups"
