# Picture of an ECO's region: the patch's cells highlighted among the placed
# cells, wires and fill hidden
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
  set xmin 1e12
  set ymin 1e12
  set xmax -1e12
  set ymax -1e12
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $::env(PICTURE_PREFIX)* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set xmin [expr {min($xmin, [$box xMin])}]
    set ymin [expr {min($ymin, [$box yMin])}]
    set xmax [expr {max($xmax, [$box xMax])}]
    set ymax [expr {max($ymax, [$box yMax])}]
    gui::highlight_inst [$inst getName] 0
    incr count
  }
  if {!$count} {
    puts "no cell named $::env(PICTURE_PREFIX)*"
    exit 1
  }
  set margin [ord::microns_to_dbu 4]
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
  puts [format "%d cells in %.1f x %.1f um at (%.1f, %.1f)" $count [expr {($xmax - $xmin) * $microns}] \
    [expr {($ymax - $ymin) * $microns}] [expr {$xmin * $microns}] [expr {$ymin * $microns}]]
  save_image -area $area -width 1200 $::env(PICTURE_PNG)
}
