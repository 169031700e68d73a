# Congestion map after the spares' routing: the router's global route of the
# final DEF, drawn as demand over capacity
if {![gui::enabled]} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  if {[info exists ::env(ADDITIONAL_LEFS)]} {
    foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
  }
  read_def $::env(RESULTS_DIR)/6_final.def
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/7_congestion.rpt
  gui::show "source [info script]" false
} else {
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  set prefix $::env(REPORTS_DIR)/7_spares

  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_heatmap Routing rebuild
  gui::set_heatmap Routing ShowLegend 1
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -resolution [expr {$height / 1400.0}] $prefix.routing.png
  gui::dump_heatmap Routing $prefix.routing.csv
}
