# Picture of a metal-only fix: the spares it uses and the gates it joins
# highlighted among the placed cells, and the wiring of the changed nets
# alone, drawn from the final DEF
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
  set block [ord::get_db_block]

  # Cells: the used spares, then the logic gates that they feed
  set boxes {}
  foreach {group names} [list 0 $::env(PICTURE_SPARES) 1 $::env(PICTURE_GATES)] {
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        puts "no cell $name"
        exit 1
      }
      gui::highlight_inst $name $group
      lappend boxes [$inst getBBox]
    }
  }

  # Nets whose pins changed
  set nets [open $::env(PICTURE_NETS)]
  set count 0
  while {[gets $nets name] >= 0} {
    if {[$block findNet $name] eq "NULL"} {
      puts "no net $name"
      exit 1
    }
    gui::highlight_net $name 2
    incr count
  }
  close $nets

  set margin [ord::microns_to_dbu 6]
  set xmin [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set ymin [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set xmax [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set ymax [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set microns [ord::dbu_to_microns 1]
  set area [list [expr {($xmin - $margin) * $microns}] [expr {($ymin - $margin) * $microns}] \
    [expr {($xmax + $margin) * $microns}] [expr {($ymax + $margin) * $microns}]]
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  puts [format "%d cells and %d nets in %.1f x %.1f um at (%.1f, %.1f)" [llength $boxes] $count \
    [expr {($xmax - $xmin) * $microns}] [expr {($ymax - $ymin) * $microns}] [expr {$xmin * $microns}] \
    [expr {$ymin * $microns}]]
  save_image -area $area -width 1200 $::env(PICTURE_PNG)
}
