# Routing of the spares' tie nets alone
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_2_ties.odb $::env(SPARES_START_SDC)
set block [ord::get_db_block]

global_route -start_incremental
set count 0
set nets [open $::env(RESULTS_DIR)/7_spare_nets.txt]
while {[gets $nets name] >= 0} {
  if {[$block findNet $name] eq "NULL"} {
    utl::error FLW 969 "No net $name."
  }
  incr count
}
close $nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/7_3_congestion.rpt
utl::info FLW 970 "$count tie nets routed."
detailed_route -output_drc $::env(REPORTS_DIR)/7_3_route_drc.rpt -verbose 1

write_db $::env(RESULTS_DIR)/7_3_route.odb
