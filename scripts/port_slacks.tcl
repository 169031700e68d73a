# Port slacks of one routed level under one constraints file, for comparing
# the hand-off constraints with the committed ones
source [file join [file dirname [info script]] routed_level.tcl]
source [file join [file dirname [info script]] without_case_analysis.tcl]

set sdc [level_file [level_input TIMING_SDC]]
set output [level_input OUT]

set ::clock_tree_built 1
read_sdc_without_case_analysis $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Worst slack of each port group on one side, from the timed paths
proc group_slack {options side} {
  set worst ""
  foreach end [find_timing_paths {*}$options -path_delay $side -group_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

set groups {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] ni {input output}} continue
  regsub {\[\d+\]$} $name "" base
  dict lappend groups [list [get_property $port direction] $base] $port
}

set stream [open $output w]
puts $stream "# $level at $corner under $sdc"
puts $stream "kind\tname\tdirection\tsetup\thold"
dict for {key ports} $groups {
  lassign $key direction base
  set options [expr {$direction eq "input" ? [list -from $ports] : [list -to $ports]}]
  puts $stream "group\t$base\t$direction\t[group_slack $options max]\t[group_slack $options min]"
}
puts $stream "design\tall\t-\t[format %.3f [worst_slack -max]]\t[format %.3f [worst_slack -min]]"

# Paths that end at no port, so that a comparison that leaves some ports out
# still covers the register paths and those into the tiles
set internal_ends [all_registers -data_pins]
foreach tile [get_cells -quiet -filter "ref_name == parse_stage" *] {
  lappend internal_ends {*}[get_pins -quiet -of_objects $tile -filter "direction == input"]
}
set internal [list -to $internal_ends]
puts $stream "design\tinternal\t-\t[group_slack $internal max]\t[group_slack $internal min]"
dict for {key ports} $groups {
  foreach port $ports {
    set values [lmap property {slack_max slack_min} {
      set value [get_property $port $property]
      expr {[string is double -strict $value] ? [format %.3f $value] : $value}
    }]
    puts $stream "port\t[get_full_name $port]\t[lindex $key 0]\t[join $values \t]"
  }
}
close $stream
puts "wrote $output: [dict size $groups] port groups"
