# The patched DEF with the new wiring, read back as the stage's database
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/7_2_route.def
drt::check_drc -output_file $::env(REPORTS_DIR)/7_2_route_drc_full.rpt
write_db $::env(RESULTS_DIR)/7_2_route.odb
