# Routing of the changed nets alone, every other wire held
# The router may move wires that are already in the design to make way, so
# it works on a scratch copy read from the DEF, in which every other net's
# wiring is special wiring, which it never moves. Only the changed nets'
# wiring is kept from it, and the next step puts that into the patched DEF.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/7_1_reconnect.def
set block [ord::get_db_block]

set changed [dict create]
set list [open $::env(RESULTS_DIR)/7_changed_nets.txt]
while {[gets $list name] >= 0} {
  if {[$block findNet $name] eq "NULL"} {
    utl::error FLW 984 "No net $name."
  }
  dict set changed $name 1
}
close $list

# Held wiring made special
# A via's shape is its outline, from which its origin follows.
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set outline [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$outline xMin]}] \
        [expr {[$shape yMin] - [$outline yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::info FLW 985 "$held nets held as special wiring, [dict size $changed] to route."

# Route
# The hook keeps the new wiring of the changed nets on the fix's layers, so
# that their old wiring on other layers stays as it was.
set changed_nets [dict keys $changed]
source $::env(METAL_ROUTE_HOOK)
global_route -congestion_report_file $::env(REPORTS_DIR)/7_2_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/7_2_route_drc.rpt -droute_end_iter 64 -verbose 1
write_def $::env(RESULTS_DIR)/7_2_scratch.def
