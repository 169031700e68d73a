# Plain constraints of one routed level, mode and corner for the hand-off
source [file join [file dirname [info script]] routed_level.tcl]
source [file join [file dirname [info script]] without_case_analysis.tcl]

set committed [level_file [level_input SDC]]
set output [level_input OUT]
set run "a run whose commit was not recorded"
if {[info exists ::env(RUN)] && $::env(RUN) ne ""} {
  set run $::env(RUN)
}

# Committed constraints on the built clock tree
set ::clock_tree_built 1
read_sdc_without_case_analysis $committed
set_propagated_clock [all_clocks]
read_spef $spef

# Reference register of each clock, as the constraints chose it
set written [file tempfile written_path .sdc]
close $written
write_sdc $written_path
set stream [open $written_path]
set held [read $stream]
close $stream
file delete $written_path
set chosen {}
foreach line [split $held "\n"] {
  if {[regexp {\-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} {
    dict set chosen $clock $pin 1
  }
}
set references {}
dict for {clock pins} $chosen {
  if {[dict size $pins] != 1} {
    puts "FAIL  the port budgets of $clock count from [dict size $pins] registers: [dict keys $pins]"
    exit 1
  }
  set pin [get_pins [lindex [dict keys $pins] 0]]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9 || abs($late) > 1e9} {
    puts "FAIL  [get_full_name $pin] has no propagated arrival of $clock"
    exit 1
  }
  dict set references $clock [list [get_full_name $pin] $early $late]
}
if {![dict size $references]} {
  puts "FAIL  no port budget of $committed counts from a reference register"
  exit 1
}

# Replay of the committed file
# The committed constraints need sign-off's SDC procedures to find each
# reference register. Their commands run again in an interpreter of its own,
# whose object queries return their own text and whose constraint commands
# write themselves out, with the reference arrival added into each port delay
# that counted from a reference register. Comments are kept as they stand.
set lines {}
set object_mark "\x01"
set reference_mark "\x02"
set procedures_seen 0
set splitter_noted 0

proc object_text {query args} {
  return "$::object_mark\[[list $query {*}$args]\]"
}

proc clock_property {object property} {
  if {[string index $object 0] ne $::object_mark} {
    error "get_property of $object, which is no query"
  }
  return [get_property [uplevel #0 [string range $object 2 end-1]] $property]
}

proc reference_words {clock} {
  if {![dict exists $::references $clock]} {
    error "no port budget counts from a register of $clock"
  }
  return [list -clock $clock -reference_pin $::reference_mark$clock]
}

proc procedures_source {path} {
  if {[file tail $path] ne "sdc.tcl"} {
    error "the constraints source $path"
  }
  set ::procedures_seen 1
  lappend ::lines "# Routed level: the budgets below count from the clock tree's own arrivals."
  lappend ::lines "set_propagated_clock \[all_clocks\]"
}

proc word_text {word} {
  if {[string index $word 0] eq $::object_mark} {
    return [string range $word 1 end]
  }
  if {[string first $::object_mark $word] >= 0 || [string first $::reference_mark $word] >= 0} {
    error "a list of queries or a reference register where a single word is wanted: $word"
  }
  if {[string is entier -strict $word]} {
    return $word
  }
  if {[string is double -strict $word]} {
    return [number_text $word]
  }
  return [list $word]
}

proc number_text {value} {
  set text [string trimright [format %.4f $value] 0]
  return [string trimright $text .]
}

proc emit_command {command args} {
  if {$command in {set_input_delay set_output_delay}} {
    set at [lsearch -exact $args -reference_pin]
    if {$at >= 0} {
      set clock [string range [lindex $args $at+1] 1 end]
      set args [lreplace $args $at $at+1]
      foreach line [port_delay $command $clock $args] {
        lappend ::lines $line
      }
      return
    }
  }
  lappend ::lines [join [lmap word [list $command {*}$args] { word_text $word }]]
}

# Splitter ports of the top
# Their budgets count as the interface specification defines them, so an
# output's setup counts from the reference's early arrival and its hold from
# the late one. Sign-off's timer reads every output the other way round, and
# the tile and the top's other ports keep its reading.
proc splitter_ports {object} {
  if {$::level ne "parser" || [string index $object 0] ne $::object_mark} {
    return 0
  }
  set names [lmap port [uplevel #0 [string range $object 2 end-1]] { get_full_name $port }]
  set matched [llength [lsearch -all -regexp $names {^(win|res)_}]]
  if {$matched && $matched != [llength $names]} {
    error "one port delay holds splitter and other ports: $names"
  }
  return [expr {$matched > 0}]
}

# A port delay from a reference register, as one line for each of -max and -min.
# Inputs arrive later and outputs are required later by the register's
# arrival, the late one for -max and the early one for -min, except for the
# splitter outputs.
proc port_delay {command clock words} {
  set sides {}
  set kept {}
  set value ""
  foreach word $words {
    if {$word in {-max -min}} {
      lappend sides $word
    } elseif {$value eq "" && [string is double -strict $word]} {
      set value $word
    } else {
      lappend kept $word
    }
  }
  if {$value eq ""} {
    error "$command without a value: $words"
  }
  if {![llength $sides]} {
    set sides {-max -min}
  }
  lassign [dict get $::references $clock] pin early late
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set arrivals [dict create -max $late -min $early]
  set result {}
  if {$command eq "set_output_delay" && [splitter_ports [lindex $kept end]]} {
    set arrivals [dict create -max $early -min $late]
    if {!$::splitter_noted} {
      lappend result "# Splitter outputs: -max from the early arrival, -min from the late one"
      set ::splitter_noted 1
    }
  }
  foreach side $sides {
    set arrival [dict get $arrivals $side]
    set delay [format %.3f [expr {$value + $sign * $arrival}]]
    set words [list $command {*}[lrange $kept 0 end-1] $side $delay [lindex $kept end]]
    lappend result [join [lmap word $words { word_text $word }]]
  }
  return $result
}

set replay [interp create]
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers} {
  interp alias $replay $query {} object_text $query
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
                 set_clock_groups set_propagated_clock set_timing_derate set_driving_cell set_input_transition
                 set_load set_case_analysis set_input_delay set_output_delay set_max_delay set_min_delay
                 set_false_path set_multicycle_path set_disable_timing set_max_transition set_max_capacitance
                 set_max_fanout group_path set_clock_sense set_sense} {
  interp alias $replay $command {} emit_command $command
}
interp alias $replay get_property {} clock_property
interp alias $replay source {} procedures_source
interp alias $replay at_mean_arrival {} reference_words

set stream [open $committed]
set text [read $stream]
close $stream
set title ""
set pending ""
foreach line [split $text "\n"] {
  if {$pending eq ""} {
    set trimmed [string trim $line]
    if {$trimmed eq ""} {
      if {[llength $lines] && [lindex $lines end] ne ""} {
        lappend lines ""
      }
      continue
    }
    if {[string index $trimmed 0] eq "#"} {
      if {$title eq "" && ![llength $lines]} {
        set title [string trim [string range $trimmed 1 end]]
      } else {
        lappend lines $line
      }
      continue
    }
  }
  append pending $line "\n"
  if {![info complete $pending]} continue
  if {[catch {$replay eval $pending} message]} {
    puts "FAIL  $committed: [string trim $pending]: $message"
    exit 1
  }
  set pending ""
}
if {$pending ne ""} {
  puts "FAIL  $committed ends inside a command"
  exit 1
}
if {!$procedures_seen} {
  puts "FAIL  $committed does not source sign-off's SDC procedures, so nothing counts from a reference register"
  exit 1
}

# Header and file
set corner_names {slow "slow corner (SS)" typical "typical corner (TT)" fast "fast corner (FF)"}
set header [list "# $title, [dict get $corner_names $corner]" \
  "# Written by scripts/handoff_sdc.tcl from $committed on the layout of $level from $run," \
  "# timed from $netlist with $spef. Times are in ps." \
  "#" \
  "# Every port budget counts from the clock arrival at the reference register of" \
  "# its clock, the register of this level (no tile register at the top) whose" \
  "# arrival is nearest the mean of their arrivals at this corner (interface" \
  "# specification, section Splitter interface timing). The arrivals are added" \
  "# into the port delays below, the late one into -max and the early one into" \
  "# -min, with the sign that makes an input arrive and an output be required" \
  "# that much later." \
  "#"]
if {$level eq "parser"} {
  lappend header \
    "# The splitter outputs (res_*) are the exception. Their -max takes the early" \
    "# arrival and their -min the late one, as that section defines their budget," \
    "# while sign-off's own timer counts them like every other output. A timer" \
    "# reading this file therefore sees less setup and hold margin on them than" \
    "# sign-off reports." \
    "#"
}
lappend header [format "# %-10s %-56s %9s %9s" clock "reference register" early late]
dict for {clock reference} $references {
  lassign $reference pin early late
  lappend header [format "# %-10s %-56s %9.3f %9.3f" $clock $pin $early $late]
}
lappend header ""

file mkdir [file dirname $output]
set stream [open $output w]
puts $stream [join [concat $header $lines] "\n"]
close $stream
set delays [llength [lsearch -all -regexp $lines {^set_(input|output)_delay }]]
puts "wrote $output: [llength $lines] lines, $delays port delays, references [join [lmap {clock reference} $references { format "%s %s" $clock [lindex $reference 0] }] {, }]"
