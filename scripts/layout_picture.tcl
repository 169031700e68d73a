# Layout picture of a routed level, without its supply straps
# The GUI draws only once the design is read, so the script reads the DEF
# and runs itself again inside it; with QT_QPA_PLATFORM=offscreen no window
# opens.
if {![gui::enabled]} {
  set platform $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $platform/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef [split [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}]] {
    read_lef $lef
  }
  read_def $::env(PICTURE_DEF)
  gui::show "source [info script]" false
} else {
  set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  save_image -resolution [expr {$width / $::env(PICTURE_WIDTH)}] $::env(PICTURE_PNG)
}
