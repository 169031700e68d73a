# Power recovery on the routed database
# Cells with setup slack go to a higher threshold voltage of the same size,
# whose layout is the same, so no wire moves. The swaps are judged on the
# flow's extraction at every corner of the flow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RECOVER_START_ODB) $::env(RECOVER_START_SDC)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_recover_start.spef
read_spef $::env(RESULTS_DIR)/6_recover_start.spef

set floor $::env(RECOVER_SLACK_FLOOR)
set guards $::env(RECOVER_GUARDS)
# Paths from the input ports count from a reference register's clock
# arrival, which the flow's extraction can place a few picoseconds off
# sign-off's, so RECOVER_INPUT_FLOOR may hold them to a floor of their own.
set input_floor $floor
if {[info exists ::env(RECOVER_INPUT_FLOOR)]} {
  set input_floor $::env(RECOVER_INPUT_FLOOR)
}
set db [ord::get_db]
set block [ord::get_db_block]

# Candidates
# Each entry of RECOVER_SWAPS is PATTERN:FROM:TO on master names. Clock
# network cells, spares and physical cells keep their threshold voltage.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set clock_cells [string map {\\ {}} [[$iterm getInst] getName]] 1 }
  }
}
set swaps {}
foreach entry $::env(RECOVER_SWAPS) {
  lappend swaps [split $entry :]
}
proc target_master {master_name} {
  foreach swap $::swaps {
    lassign $swap pattern from to
    if {[string match $pattern $master_name] && [string match *$from $master_name]} {
      set name [string range $master_name 0 end-[string length $from]]$to
      if {[$::db findMaster $name] ne "NULL"} { return $name }
    }
  }
  return ""
}
# Cells that drive the output ports named in RECOVER_KEEP_PORTS, back to
# their registers, stay as they are, and so do the cells that the inputs in
# RECOVER_KEEP_INPUTS drive up to the registers.
set kept {}
if {[info exists ::env(RECOVER_KEEP_PORTS)]} {
  foreach pattern $::env(RECOVER_KEEP_PORTS) {
    foreach cell [get_fanin -to [get_ports $pattern] -flat -only_cells] {
      dict set kept [get_full_name $cell] 1
    }
  }
}
# The timer holds these inputs constant, so their trees are walked in the
# database, through every cell that is not a register.
set input_trees {}
if {[info exists ::env(RECOVER_KEEP_INPUTS)]} {
  set nets {}
  foreach name $::env(RECOVER_KEEP_INPUTS) {
    lappend nets [[$block findBTerm $name] getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} continue
      set name [string map {\\ {}} [$inst getName]]
      if {[dict exists $input_trees $name]} continue
      dict set kept $name 1
      dict set input_trees $name 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
}
utl::info FLW 976 "[dict size $kept] cells drive the kept ports or are driven by the kept inputs."

# The port budgets count from reference registers' clock arrivals, and a
# swapped register's clock pin moves its leaf's arrival, so with
# RECOVER_KEEP_REFERENCES every register on a reference register's leaf keeps
# its threshold voltage.
set references {}
set leaves 0
if {[info exists ::env(RECOVER_KEEP_REFERENCES)] && $::env(RECOVER_KEEP_REFERENCES)} {
  set written [file tempfile written_path .sdc]
  close $written
  write_sdc -no_timestamp $written_path
  set written [open $written_path]
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $written]]]
  close $written
  file delete $written_path
}
foreach reference $references {
  regexp {\{([^\}]+)\}} $reference -> pin_name
  foreach net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]] {
    incr leaves
    foreach load [get_pins -quiet -of_objects $net] {
      dict set kept [get_full_name [get_cells -of_objects $load]] 1
    }
  }
}
utl::info FLW 978 "[llength $references] reference pins on $leaves leaves keep their registers."

# Cells are kept by the timer's handle, since their names hold brackets.
set candidates {}
set handle {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[dict exists $clock_cells $name] || [dict exists $kept $name] || [string match $::env(RECOVER_SKIP) $name]} continue
  set master [get_property $cell ref_name]
  if {[[$db findMaster $master] getType] ne "CORE"} continue
  set target [target_master $master]
  if {$target eq ""} continue
  lappend candidates [list $name $master $target]
  dict set handle $name $cell
}
utl::info FLW 970 "[llength $candidates] cells could move to a higher threshold voltage."

proc instance_slack {name} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [dict get $::handle $name]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc worst_setup {} {
  set path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
  if {$path eq ""} { return 1e30 }
  return [get_property [lindex $path 0] slack]
}

proc slew_violations {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  return [regexp -all -line {\(VIOLATED\)} $text]
}

report_worst_slack -max
set start_slew [slew_violations]
set start_worst [worst_setup]

proc worst_hold {} {
  set path [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
  if {$path eq ""} { return 1e30 }
  return [get_property [lindex $path 0] slack]
}

# Loads for hold
# RECOVER_MIN_LOAD is a capacitance and port patterns whose minimum load the
# recovery takes as the constraints give it, where the flow's constraints
# load those ports heavier for both checks.
if {[info exists ::env(RECOVER_MIN_LOAD)]} {
  set_load -min [lindex $::env(RECOVER_MIN_LOAD) 0] [get_ports [lrange $::env(RECOVER_MIN_LOAD) 1 end]]
}

# Hold by threshold voltage
# Each end under RECOVER_HOLD_FIX at the start takes the slower cell of the
# same size at each stage of its path, from the end back, until it clears
# that floor, where every pin of the cell keeps the setup floor. Kept cells
# count too, since a slower cell only lengthens their setup paths, which the
# floor bounds.
proc cell_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}
set hold_fixed {}
if {[info exists ::env(RECOVER_HOLD_FIX)]} {
  set fix_floor $::env(RECOVER_HOLD_FIX)
  foreach path [find_timing_paths -path_delay min -slack_max $fix_floor -group_path_count 1000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set names {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $clock_cells $name] || $name in $names} continue
      lappend names $name
    }
    foreach name [lreverse $names] {
      set slack [get_property [lindex [find_timing_paths -to $end -path_delay min] 0] slack]
      if {$slack >= $fix_floor} break
      set cell [get_cells [string map {[ \\[ ] \\]} $name]]
      set master [get_property $cell ref_name]
      set target [target_master $master]
      if {$target eq ""} continue
      replace_cell $cell $target
      if {[cell_slack $cell] < $floor} {
        replace_cell $cell $master
        continue
      }
      dict set hold_fixed $name $master
    }
    set slack [get_property [lindex [find_timing_paths -to $end -path_delay min] 0] slack]
    utl::info FLW 979 [format "Hold of %s: %.2f ps after %d slower cells." [get_full_name $end] $slack [dict size $hold_fixed]]
  }
}

# Setup by threshold voltage
# Each end among the pins RECOVER_SETUP_FIX_ENDS under RECOVER_SETUP_FIX at
# the start takes the faster cell of the same size (RECOVER_FAST_SWAPS, as
# RECOVER_SWAPS) at each stage of its path, from the end back, until it
# clears that floor, where every pin of the cell keeps the hold floor.
proc cell_hold {cell} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects $cell] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}
proc faster_master {master_name} {
  foreach entry $::env(RECOVER_FAST_SWAPS) {
    lassign [split $entry :] pattern from to
    if {[string match $pattern $master_name] && [string match *$from $master_name]} {
      set name [string range $master_name 0 end-[string length $from]]$to
      if {[$::db findMaster $name] ne "NULL"} { return $name }
    }
  }
  return ""
}
set setup_fixed {}
if {[info exists ::env(RECOVER_SETUP_FIX)]} {
  set fix_floor $::env(RECOVER_SETUP_FIX)
  set fix_ends [get_pins $::env(RECOVER_SETUP_FIX_ENDS)]
  foreach path [find_timing_paths -to $fix_ends -path_delay max -slack_max $fix_floor -group_path_count 1000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set names {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $clock_cells $name] || $name in $names} continue
      lappend names $name
    }
    foreach name [lreverse $names] {
      set slack [get_property [lindex [find_timing_paths -to $end -path_delay max] 0] slack]
      if {$slack >= $fix_floor} break
      set cell [get_cells [string map {[ \\[ ] \\]} $name]]
      set master [get_property $cell ref_name]
      set target [faster_master $master]
      if {$target eq ""} continue
      replace_cell $cell $target
      if {[cell_hold $cell] < $::env(RECOVER_HOLD_FLOOR)} {
        replace_cell $cell $master
        continue
      }
      dict set setup_fixed $name $master
    }
    set slack [get_property [lindex [find_timing_paths -to $end -path_delay max] 0] slack]
    utl::info FLW 980 [format "Setup of %s: %.2f ps after %d faster cells." [get_full_name $end] $slack [dict size $setup_fixed]]
  }
}
set start_hold [worst_hold]
# Hold keeps its floor, or the start's worst hold where that is lower.
set hold_floor [expr {min($::env(RECOVER_HOLD_FLOOR), $start_hold)}]

# Swap rounds
# Each round swaps every remaining candidate whose slack clears the floor by
# the round's guard. Swaps are then taken back along each path under the
# floor, and at each driver that breaks a slew or capacitance limit that it
# kept before, until none is left.
proc take_back {names} {
  foreach name $names {
    if {![dict exists $::swapped $name]} continue
    replace_cell [dict get $::handle $name] [dict get $::swapped $name]
    dict unset ::swapped $name
    incr ::restored
  }
}

proc limit_drivers {} {
  if {[slew_violations] <= $::start_slew} { return {} }
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set names {}
  dict for {name from} $::swapped {
    foreach pin [get_pins -of_objects [dict get $::handle $name] -filter "direction == output"] {
      if {[string first [get_full_name $pin] $text] >= 0} { lappend names $name }
    }
  }
  return $names
}

# Ends under a floor from the start keep their own slack as the floor.
# Extra options of the path search, such as -from, narrow the paths.
proc end_slacks {side floor args} {
  set slacks {}
  foreach path [find_timing_paths {*}$args -path_delay $side -slack_max $floor -group_path_count 100000 -endpoint_path_count 1] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

proc under_floor {side floor start args} {
  set paths {}
  foreach path [find_timing_paths {*}$args -path_delay $side -slack_max $floor -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    if {[dict exists $start $end] && [get_property $path slack] >= [dict get $start $end]} continue
    lappend paths $path
  }
  return $paths
}

proc late_path_cells {} {
  set names {}
  set late [under_floor max $::floor $::start_late]
  if {$::input_floor > $::floor} {
    lappend late {*}[under_floor max $::input_floor $::start_input -from [all_inputs -no_clocks]]
  }
  set early [under_floor min $::hold_floor $::start_early]
  foreach path [concat $late $early] {
    set on_path {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      if {[dict exists $::swapped [get_full_name $cell]]} { lappend on_path [get_full_name $cell] }
      # The timer takes the worst slew over a gate's inputs, so the drivers
      # of the side inputs count too.
      foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
          set name [get_full_name [get_cells -of_objects $driver]]
          if {[dict exists $::swapped $name]} { lappend on_path $name }
        }
      }
    }
    # A path with no swap on it lost its slack to the clock pins of swapped
    # registers, which load its ends' leaves of the tree a little less.
    if {![llength $on_path]} {
      foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {[get_property $end is_port]} continue
        foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_clock"] {
          foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_pin]] {
            set name [get_full_name [get_cells -of_objects $load]]
            if {[dict exists $::swapped $name]} { lappend on_path $name }
          }
        }
      }
    }
    lappend names {*}$on_path
  }
  return [lsort -unique $names]
}

foreach name [concat [dict keys $hold_fixed] [dict keys $setup_fixed]] {
  set candidates [lsearch -all -inline -not -index 0 -exact $candidates $name]
}
set start_late [end_slacks max $floor]
set start_input [end_slacks max $input_floor -from [all_inputs -no_clocks]]
set start_early [end_slacks min $hold_floor]
set swapped {}
foreach guard $guards {
  set moved 0
  set restored 0
  foreach candidate $candidates {
    lassign $candidate name from to
    if {[dict exists $swapped $name]} continue
    if {[instance_slack $name] < $floor + $guard} continue
    replace_cell [dict get $handle $name] $to
    dict set swapped $name $from
    incr moved
  }
  for {set pass 0} {$pass < 50} {incr pass} {
    set back [concat [late_path_cells] [limit_drivers]]
    if {![llength $back]} break
    take_back $back
  }
  utl::info FLW 971 "Guard $guard ps: $moved cells swapped, $restored taken back in $pass passes, [dict size $swapped] standing, worst setup slack [format %.2f [worst_setup]] ps."
}

set end_worst [worst_setup]
set end_hold [worst_hold]
report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins}
report_worst_slack -max
report_worst_slack -min
utl::info FLW 972 "[dict size $swapped] cells at a higher threshold voltage; worst setup slack [format %.2f $start_worst] -> [format %.2f $end_worst] ps, hold [format %.2f $start_hold] -> [format %.2f $end_hold] ps."
# RVT registers load the clock tree 3% less at their clock pins, which moves
# whole branches, the reference registers of the port budgets among them, by
# up to about 0.2 ps: that much below an end's floor stands.
set tolerance 0.2
foreach {side floor_value start from} [list max $floor $start_late {} min $hold_floor $start_early {} \
                                          max $input_floor $start_input [all_inputs -no_clocks]] {
  set options {}
  if {[llength $from]} {
    set options [list -from $from]
  }
  foreach path [find_timing_paths {*}$options -path_delay $side -slack_max [expr {$floor_value - $tolerance}] -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    if {[dict exists $start $end] && [get_property $path slack] >= [dict get $start $end] - $tolerance} continue
    utl::error FLW 973 "Recovery left $end under its floor ($side, [format %.2f [get_property $path slack]] ps)."
  }
}
if {[slew_violations] > $start_slew} {
  utl::error FLW 974 "Recovery left new slew or capacitance violations."
}

# Slew on the kept inputs' trees
# The constraints hold these inputs constant, so no repair has read the slew
# on their trees. With the case analysis lifted, each of their cells that
# gives a pin a slew over RECOVER_KEEP_SLEW (ps) goes to SLVT, whose
# stronger drive and same footprint need no new wiring.
set sped {}
if {[info exists ::env(RECOVER_KEEP_INPUTS)]} {
  unset_case_analysis [get_ports $::env(RECOVER_KEEP_INPUTS)]
  foreach name [dict keys $input_trees] {
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if {$cell eq ""} continue
    set master [get_property $cell ref_name]
    if {![regexp {^(.*_ASAP7_75t_)L$} $master -> stem] || [$db findMaster ${stem}SL] eq "NULL"} continue
    set worst 0.0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
        set slew [get_property $load slew_max]
        if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
      }
    }
    if {$worst <= $::env(RECOVER_KEEP_SLEW)} continue
    replace_cell $cell ${stem}SL
    dict set sped $name $master
  }
  utl::info FLW 977 "[dict size $sped] cells of the kept inputs' trees went to SLVT for slew."
  set_case_analysis 0 [get_ports $::env(RECOVER_KEEP_INPUTS)]
}

set swap_table [open $::env(RESULTS_DIR)/recover_swaps.tsv w]
dict for {name from} [dict merge $hold_fixed $setup_fixed $swapped $sped] {
  puts $swap_table "$name\t$from\t[[[$block findInst $name] getMaster] getName]"
}
close $swap_table
write_db $::env(RESULTS_DIR)/6_recover.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_recover.sdc
