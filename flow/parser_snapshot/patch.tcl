# ECO patch on the routed top of release 1.3
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
set block [ord::get_db_block]
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] 1
}

# Fillers
# They are taken out here and laid again after the repair, each in its old
# place unless a new cell now stands there, so that the rest of the fill
# keeps its names and places.
set fillers [open $::env(RESULTS_DIR)/7_fillers.tsv w]
set removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $::env(FILL_CELLS)} {
    continue
  }
  puts $fillers [join [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]] "\t"]
  odb::dbInst_destroy $inst
  incr removed
}
close $fillers
utl::info FLW 940 "$removed fillers taken out."

# New cones
# Release 1.3's database was read back from its DEF, which keeps no supply
# rules, so the new cells' supply pins are joined by the top's own rules.
source $::env(ECO_PATCH_TCL)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set nets [open $::env(RESULTS_DIR)/7_patch_nets.txt w]
puts $nets [join $patch_nets "\n"]
close $nets

# Patch cells
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    continue
  }
  if {![string match $::env(ECO_PREFIX)* [$inst getName]]} {
    utl::error FLW 941 "New cell [$inst getName] lacks the prefix $::env(ECO_PREFIX)."
  }
  foreach supply {VDD VSS} {
    if {[[$inst findITerm $supply] getNet] eq "NULL"} {
      utl::error FLW 942 "[$inst getName] has no $supply."
    }
  }
  incr added
}
utl::info FLW 943 "$added cells added."

write_db $::env(RESULTS_DIR)/7_1_patch.odb
