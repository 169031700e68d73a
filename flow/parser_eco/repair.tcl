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

# Repair
# Only the new cells and the drivers of the patch's nets may change, by size
# or threshold voltage, so that no other path moves.
if {$setup < $::env(ECO_SETUP_MARGIN) || $hold < $::env(ECO_HOLD_MARGIN)} {
  set free [dict create]
  foreach name $names {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal] || [string match $::env(ECO_PREFIX)* [[$iterm getInst] getName]]} {
        dict set free [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -sequence {size vt_swap} -skip_last_gasp
  set changed {}
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    if {[dict exists $free [$inst getName]] && [dict get $free [$inst getName]] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  utl::info FLW 948 "[llength $changed] cells resized: [join [lmap inst $changed {$inst getName}] {, }]."

  # Legal places and wires for the resized cells
  set held {}
  foreach inst [$block getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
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
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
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
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(RESULTS_DIR)/7_4_repair.odb
