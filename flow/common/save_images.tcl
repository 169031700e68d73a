# Layout pictures of a stage, drawn from its DEF
# The heat maps are drawn only inside the GUI, so the script reads the design
# and then runs itself again there; with QT_QPA_PLATFORM=offscreen no window
# opens.
if {![gui::enabled]} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  if {[info exists ::env(ADDITIONAL_LEFS)]} {
    foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
  }
  read_def $::env(RESULTS_DIR)/$::env(IMAGE_STAGE).def

  # The DEF holds no global routes, so the global-route stage is routed again
  # here with the platform's layer adjustments, for its congestion map.
  set ::routed 0
  if {$::env(IMAGE_STAGE) eq "5_1_grt"} {
    if {[catch {source $::env(FASTROUTE_TCL); global_route -allow_congestion} message]} {
      utl::warn FLW 941 "No congestion map: $message"
    } else {
      set ::routed 1
    }
  }
  gui::show "source [info script]" false
} else {
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  set resolution [expr {$height / 1400.0}]
  set prefix $::env(REPORTS_DIR)/$::env(IMAGE_STAGE)

  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Cells, pins and supply straps
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  save_image -resolution $resolution $prefix.layout.png

  # Routing demand and cell density
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_image -resolution $resolution $prefix.congestion.png
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -resolution $resolution $prefix.density.png
  gui::set_display_controls "Heat Maps/Placement Density" visible false
  if {$::routed} {
    gui::set_heatmap Routing rebuild
    gui::set_heatmap Routing ShowLegend 1
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -resolution $resolution $prefix.routing.png
    gui::dump_heatmap Routing $prefix.routing.csv
    gui::set_display_controls "Heat Maps/Routing Congestion" visible false
  }

  # Clock nets and their cells
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
  gui::set_display_controls "Instances/StdCells/Sequential" visible true
  save_image -resolution $resolution $prefix.clock.png
}
