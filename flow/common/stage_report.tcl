# Timing and size figures of a saved stage, one corner at a time
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
if {[string index $stage 0] >= 4} { set_propagated_clock [all_clocks] }
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

puts "== setup, slow corner"
report_checks -path_delay max -scenes slow -group_path_count 20 -format end
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew}
puts "== hold, fast corner"
report_checks -path_delay min -scenes fast -group_path_count 20 -format end
puts "== totals"
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_design_area

# Cells by threshold voltage, fill, taps and decaps aside
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  dict incr counts [lindex [split [$master getName] _] end]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts "cells $total"
dict for {vt count} $counts {
  puts [format "cells_%s %d (%.1f%%)" $vt $count [expr {100.0 * $count / $total}]]
}
