# Flat timing of the top with every tile linked, worst slack by path group
source [file join [file dirname [info script]] read_levels.tcl]

if {$level ne "parser"} {
  puts "FAIL  flat timing is for the top, not $level"
  exit 1
}
set mode [level_input MODE]
puts "Flat timing of parser, mode $mode, corner $corner (slack in ps)"
if {[info exists ::env(FIGURES)] && $::env(FIGURES) ne ""} {
  file delete $::env(FIGURES)
}

# Path groups: a name and the options of find_timing_paths
set groups {}
lappend groups "splitter input win_valid" [list -from [get_ports win_valid]]
lappend groups "splitter input win_data" [list -from [get_ports win_data*]]
lappend groups "splitter input win_meta" [list -from [get_ports win_meta*]]
lappend groups "input stage to tile 0" [list -through [get_pins [lindex $tiles 0]/in_*]]
for {set index 1} {$index < 8} {incr index} {
  lappend groups "tile [expr {$index - 1}] to tile $index" [list -through [get_pins [lindex $tiles $index]/in_*]]
}
lappend groups "tile 7 to top registers" [list -through [get_pins [lindex $tiles 7]/out_*]]
set result_pins {}
foreach tile $tiles {
  lappend result_pins {*}[get_pins $tile/result*]
}
lappend groups "tile results to aligner" [list -through $result_pins]
lappend groups "result output" [list -to [get_ports {res_valid res_vector* res_meta*}]]
set ring_pins {}
foreach tile $tiles {
  lappend ring_pins {*}[get_pins $tile/ring_in_*]
}
lappend ring_pins {*}[get_pins [lindex $tiles 7]/ring_out_*]
lappend groups "ring through the tiles" [list -through $ring_pins]

# The core reset is asynchronous at its pin and bounded to its synchronizers
# in both levels, which the flat timer sees as one path. It has no hold check.
set setup_only {}
if {$mode eq "func"} {
  lappend groups "core reset to synchronizers" [list -from [get_ports rst_n]]
  lappend setup_only "core reset to synchronizers"
}
if {$mode eq "shift"} {
  set core_scan_in {}
  set core_scan_out {}
  set ring_scan_in {}
  set ring_scan_out {}
  for {set chain 0} {$chain < 77} {incr chain} {
    if {$chain % 9 == 8 || $chain == 76} {
      lappend ring_scan_in "scan_in\[$chain\]"
      lappend ring_scan_out "scan_out\[$chain\]"
    } else {
      lappend core_scan_in "scan_in\[$chain\]"
      lappend core_scan_out "scan_out\[$chain\]"
    }
  }
  lappend groups "scan input, core chains" [list -from [get_ports $core_scan_in]]
  lappend groups "scan output, core chains" [list -to [get_ports $core_scan_out]]
  lappend groups "scan input, ring chains" [list -from [get_ports $ring_scan_in]]
  lappend groups "scan output, ring chains" [list -to [get_ports $ring_scan_out]]
}
# Register paths by kind: each tile cycle that ends inside a tile, over all
# eight tiles, and the top's own aligner, return and counter registers
proc data_pins_matching {patterns} {
  set found {}
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $pin
        break
      }
    }
  }
  return $found
}
for {set cycle 1} {$cycle <= 4} {incr cycle} {
  # Tile names hold brackets, which string match would take as a set.
  set ends [data_pins_matching [lmap tile $tiles {format {%s/r%d_*} [string map {[ \\[ ] \\]} $tile] $cycle}]]
  lappend groups "tile cycle R[expr {$cycle - 1}] to R$cycle" [list -to $ends]
}
set aligner_registers {}
foreach cell [all_registers -cells] {
  if {[string match u_aligner.* [get_full_name $cell]]} {
    lappend aligner_registers $cell
  }
}
lappend groups "aligner and return registers" [list -from $aligner_registers -to [data_pins_matching {u_aligner.*}]]
lappend groups "into the counters" [list -to [data_pins_matching {u_counters.*}]]
lappend groups "register to register" [list -from [all_registers] -to [all_registers]]

# Terms of counter 4, from release 1.3's fix on
set terms {}
foreach net [get_nets -quiet counter4_term_*] {
  lappend terms [get_full_name $net]
}
foreach term [lsort -dictionary $terms] {
  lappend groups "counter 4 term [string range $term [string length counter4_term_] end]" [list -through [get_nets $term]]
}

# Worst path of a group on one side, as {slack startpoint endpoint}
proc worst_path {options side} {
  set worst {}
  foreach end [find_timing_paths {*}$options -path_delay $side -group_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

# Reference of the port budgets
# The port budgets count, at each corner, from the clock arrival at the
# register nearest the mean over the level's registers (interface
# specification, Splitter interface timing). At the top these are the top's
# own registers, the hardened tiles left out, while flat the constraints pick
# the register nearest the mean over every tile's registers as well. Every
# port delay that the constraints count from a register is therefore set
# again from the top's own one, so that its clock path and the pessimism
# removal along it are timed as at the top.
proc reference_register {clock with_tiles} {
  set pins {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
    set name [get_full_name $pin]
    if {!$with_tiles && [lsearch -exact $::tiles [lindex [split $name /] 0]] >= 0} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} continue
    lappend pins [list $name [expr {($early + $late) / 2.0}]]
  }
  if {![llength $pins]} {
    puts "FAIL  no register clocked by [get_name $clock] has a propagated arrival"
    exit 1
  }
  set mean_arrival [mean [lmap entry $pins {lindex $entry 1}]]
  set ranked [lmap entry $pins {list [expr {abs([lindex $entry 1] - $mean_arrival)}] [lindex $entry 0]}]
  return [list [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1] $mean_arrival]
}

set top_reference {}
foreach clock [all_clocks] {
  lassign [reference_register $clock 1] flat_pin flat_mean
  lassign [reference_register $clock 0] top_pin top_mean
  dict set top_reference [get_name $clock] $top_pin
  puts [format "note  %s reference %s at the top's mean %.1f; flat the constraints took %s at %.1f" \
          [get_name $clock] $top_pin $top_mean $flat_pin $flat_mean]
}

# The port delays as the timer holds them, written out and read back, in the
# written file's time unit
set written [file tempfile written_path .sdc]
close $written
write_sdc $written_path
set written [open $written_path]
set lines [split [read $written] "\n"]
close $written
file delete $written_path
set scale {}
foreach line $lines {
  if {[regexp {^create_clock -name (\S+) -period (\S+) } $line -> name period]} {
    dict set scale $name [expr {[get_property [get_clocks $name] period] / $period}]
  }
}
set moved 0
foreach line $lines {
  if {[string first -reference_pin $line] < 0} continue
  if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) (?:-add_delay )?-reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$} \
          $line -> direction value clock side pin port] || ![dict exists $scale $clock]} {
    puts "FAIL  port delay not understood: $line"
    exit 1
  }
  set_${direction}_delay [expr {$value * [dict get $scale $clock]}] -clock $clock $side \
    -reference_pin [get_pins [dict get $top_reference $clock]] [get_ports $port]
  incr moved
}
if {!$moved} {
  puts "FAIL  no port delay counts from a reference register"
  exit 1
}
puts "note  $moved port delays counted from the top's own reference registers"
read_parasitics
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]} {
  puts "FAIL  no parasitic annotation count"
  exit 1
}
puts "note  $unannotated net drivers without parasitics"

# Pessimism removal
# A port delay counts from the reference register's clock arrival as a point
# in time, the early one for output setup and input hold (interface
# specification, Splitter interface timing). The port groups therefore get no
# credit for the clock path that the reference shares with the port's
# register, while register paths keep it.
set port_groups {}
foreach {name options} $groups {
  if {[regexp {^(splitter input|result output|scan input|scan output)} $name]} {
    lappend port_groups $name
  }
}

set passed 0
set failed 0
set figures {}
foreach {name options} $groups {
  set crpr [expr {$name ni $port_groups}]
  if {$::sta_crpr_enabled != $crpr} {
    set ::sta_crpr_enabled $crpr
  }
  set setup [worst_path $options max]
  set hold [worst_path $options min]
  if {$name in $setup_only} {
    if {$hold ne {}} {
      puts [format "FAIL  %-28s timed for hold, which the constraints drop" $name]
      dict set figures $name [list $crpr none none]
      incr failed
      continue
    }
    set hold [list none - -]
  }
  if {$setup eq {} || $hold eq {}} {
    puts [format "FAIL  %-28s no constrained path" $name]
    dict set figures $name [list $crpr none none]
    incr failed
    continue
  }
  set setup_slack [lindex $setup 0]
  set hold_slack [lindex $hold 0]
  dict set figures $name [list $crpr $setup_slack $hold_slack]
  if {$setup_slack >= 0 && ($hold_slack eq "none" || $hold_slack >= 0)} {
    set verdict pass
    incr passed
  } else {
    set verdict FAIL
    incr failed
  }
  set hold_text [expr {$hold_slack eq "none" ? "    none" : [format %8.1f $hold_slack]}]
  puts [format "%-4s  %-28s setup %8.1f  hold %s" $verdict $name $setup_slack $hold_text]
  puts "        setup [lindex $setup 1] -> [lindex $setup 2]"
  puts "        hold  [lindex $hold 1] -> [lindex $hold 2]"
}
puts "$passed passed, $failed failed"

# Figures for other checks
# Each timed file goes with its size and time of change, so that a reader can
# tell whether the figures are still those of its own inputs. Port groups are
# those timed without pessimism removal. Slacks and arrivals are written as
# the timer gives them, unrounded, so that margins compare exactly.
if {[info exists ::env(FIGURES)] && $::env(FIGURES) ne ""} {
  set stream [open $::env(FIGURES) w]
  puts $stream "# Flat timing of parser, mode $mode, corner $corner"
  puts $stream "# file, name, path, size, time; run, name, value; reference, clock, register pin, early and late arrival in ps;"
  puts $stream "# port or path, group, setup and hold slack in ps"
  foreach {name path} [list TOP_NETLIST $top_netlist TOP_SPEF $top_spef TILE_NETLIST $tile_netlist \
                           TILE_SPEF $tile_spef TIMING_SDC $timing_sdc] {
    puts $stream "file\t$name\t[file normalize $path]\t[file size $path]\t[file mtime $path]"
  }
  puts $stream "run\tmode\t$mode"
  puts $stream "run\tcorner\t$corner"
  dict for {clock name} $top_reference {
    set pin [get_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $stream "reference\t$clock\t$name\t$early\t$late"
  }
  dict for {name values} $figures {
    lassign $values crpr setup_slack hold_slack
    puts $stream "[expr {$crpr ? "path" : "port"}]\t$name\t$setup_slack\t$hold_slack"
  }
  close $stream
  puts "note  figures written to $::env(FIGURES)"
}
if {$failed} {
  exit 1
}
