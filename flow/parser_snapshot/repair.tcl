# ECO timing on extracted parasitics, and repair of what the patch breaks
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_3_route.odb $::env(ECO_START_SDC)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(PARSER_FLOW_SDC)
set_propagated_clock [all_clocks]

proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -context_depth 1
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

proc patch_slack {nets delay scene} {
  set worst 1e9
  foreach path [find_timing_paths -through $nets -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Paths of the patch
set names {}
set patch_nets [open $::env(RESULTS_DIR)/7_patch_nets.txt]
while {[gets $patch_nets name] >= 0} {
  lappend names $name
}
close $patch_nets
set nets [get_nets $names]
extract 7_3_route
set setup [patch_slack $nets max slow]
set hold [patch_slack $nets min fast]
utl::info FLW 947 [format "Patch paths after routing: setup %.1f ps at the slow corner, hold %.1f ps at the fast corner." $setup $hold]

set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [[$inst getMaster] getName]
}

# Loads of the patch on start cells
# Synthesis hung 18 loads of the new cones on the ring reset's select gate,
# whose wire to them breaks the slew limit at the slow corner. A start cell
# that drives more than ECO_SHARED_LOADS cells of the patch keeps its own
# loads, and a buffer of the patch takes the new ones.
foreach name $names {
  set loads {}
  set start_driver 0
  foreach pin [get_pins -of_objects [get_nets $name]] {
    set inst_name [get_full_name [get_cells -of_objects $pin]]
    if {[get_property $pin direction] eq "output"} {
      set start_driver [expr {![string match $::env(ECO_PREFIX)* $inst_name]}]
    } elseif {[string match $::env(ECO_PREFIX)* $inst_name]} {
      lappend loads $pin
    }
  }
  if {$start_driver && [llength $loads] > $::env(ECO_SHARED_LOADS)} {
    set buffer [insert_buffer -buffer_cell $::env(ECO_LOAD_BUFFER) -load_pins $loads \
      -buffer_name $::env(ECO_PREFIX)_load -net_name $::env(ECO_PREFIX)_load]
    lappend names [[[$buffer findITerm Y] getNet] getName]
    utl::info FLW 954 "[$buffer getName] takes [llength $loads] loads of the patch off $name."
  }
}

# Slew and load of the patch's nets
# Only the patch's nets are repaired, by buffers and by sizes of the patch's
# own cells, so that no other net or cell changes.
set patch_set [dict create]
foreach name $names {
  dict set patch_set $name 1
}
foreach net [$block getNets] {
  if {![dict exists $patch_set [$net getName]]} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {![string match $::env(ECO_PREFIX)* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# Repair
# Only the new cells and the drivers of the patch's nets may change, by size
# or threshold voltage, so that no other path moves.
if {$setup < $::env(ECO_SETUP_MARGIN) || $hold < $::env(ECO_HOLD_MARGIN)} {
  set free [dict create]
  foreach name $names {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal] || [string match $::env(ECO_PREFIX)* [[$iterm getInst] getName]]} {
        dict set free [[$iterm getInst] getName] 1
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]] && [dict exists $start [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -sequence {size vt_swap} -skip_last_gasp
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
}

# New cells take the prefix
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    continue
  }
  if {![string match $::env(ECO_PREFIX)* [$inst getName]]} {
    $inst rename $::env(ECO_PREFIX)_[$inst getName]
  }
  lappend added $inst
}
set changed {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [dict get $start [$inst getName]] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
utl::info FLW 948 "[llength $added] cells added: [join [lmap inst $added {$inst getName}] {, }]."
utl::info FLW 953 "[llength $changed] cells resized: [join [lmap inst $changed {$inst getName}] {, }]."

# Legal places and wires for the new and resized cells
if {[llength $added] || [llength $changed]} {
  set moved [concat $added $changed]
  set held {}
  foreach inst [$block getInsts] {
    if {$inst ni $moved && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -start_incremental
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        lappend names [$net getName]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/7_4_repair_drc.rpt -verbose 1
  set names [lsort -unique $names]
  set nets [get_nets $names]
  extract 7_4_repair
  set setup [patch_slack $nets max slow]
  set hold [patch_slack $nets min fast]
  utl::info FLW 949 [format "Patch paths after repair: setup %.1f ps at the slow corner, hold %.1f ps at the fast corner." $setup $hold]
}
set patch_nets [open $::env(RESULTS_DIR)/7_patch_nets.txt w]
puts $patch_nets [join $names "\n"]
close $patch_nets
report_checks -through $nets -path_delay max -scenes slow -format full_clock_expanded > $::env(REPORTS_DIR)/7_4_patch_setup.rpt
report_checks -through $nets -path_delay min -scenes fast -format full_clock_expanded > $::env(REPORTS_DIR)/7_4_patch_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/7_4_patch_electrical.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(RESULTS_DIR)/7_4_repair.odb
