# Abstract views of a hardened level, one corner a session
# Only the corner named in CORNERS is read, because with several corners
# loaded every view gets the slow clock-to-output. The constraints are the
# final ones without set_driving_cell, which would add the clock port's
# driver to every arc of the model.
source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(CORNERS)

set final_sdc [open $::env(RESULTS_DIR)/6_final.sdc]
set abstract_sdc [open $::env(RESULTS_DIR)/6_abstract.sdc w]
while {[gets $final_sdc line] >= 0} {
  if {![string match set_driving_cell* [string trim $line]]} { puts $abstract_sdc $line }
}
close $final_sdc
close $abstract_sdc

load_design 6_final.odb 6_abstract.sdc
if {[file exists $::env(RESULTS_DIR)/6_final.spef]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  utl::warn FLW 931 "No 6_final.spef: the $corner view is timed on estimated wires"
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
