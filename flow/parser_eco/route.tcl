# ECO routing: the nets whose pins changed
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_2_place.odb $::env(ECO_START_SDC)
set block [ord::get_db_block]

# Nets to route
# Every net that gained or lost a pin is routed again whole.
global_route -start_incremental
set patch_nets [open $::env(RESULTS_DIR)/7_patch_nets.txt]
set count 0
while {[gets $patch_nets name] >= 0} {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr count
}
close $patch_nets
global_route -end_incremental
utl::info FLW 946 "$count nets routed again."
detailed_route -output_drc $::env(REPORTS_DIR)/7_3_route_drc.rpt -verbose 1

write_db $::env(RESULTS_DIR)/7_3_route.odb
