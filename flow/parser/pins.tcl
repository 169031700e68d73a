# Pins by the tiles they serve

source [file join [file dirname [info script]] layout.tcl]

set plan [floorplan_plan]
set block [ord::get_db_block]
set tiles [dict get $plan tiles]
set first_tile [lindex $tiles 0]
set die [$block getDieArea]

proc pin_layer {iterm} {
  set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  return [[$box getTechLayer] getName]
}

# The tile input that a port feeds through the input register, found by
# following its net forward through at most a few cells.
proc tile_input_reached {bterm tile depth} {
  set frontier [list [$bterm getNet]]
  set seen [dict create]
  for {set level 0} {$level <= $depth} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {$inst == $tile} {
          return $iterm
        }
        if {[[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return ""
}

# Splitter inputs at the height of the tile pin they feed
set lowest_window_pin [$die yMax]
set unplaced_west {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match win_* $name]} {
    continue
  }
  set iterm [tile_input_reached $bterm $first_tile 3]
  if {$iterm == ""} {
    lappend unplaced_west $name
    continue
  }
  set y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
  set lowest_window_pin [expr {min($lowest_window_pin, $y)}]
  place_pin -pin_name $name -layer [pin_layer $iterm] \
    -location [list 0 [microns $y]] -force_to_die_boundary
}
utl::info FLW 914 "[llength $unplaced_west] splitter inputs reach no tile pin."

# Tile pins wired straight to a port stand above it on the south edge
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$bterm getFirstPinPlacementStatus] != "NONE"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [lsearch -exact $tiles [[lindex $iterms 0] getInst]] < 0} {
    continue
  }
  set iterm [lindex $iterms 0]
  set box [$iterm getBBox]
  if {[$box yMin] != [[[$iterm getInst] getBBox] yMin]} {
    continue
  }
  place_pin -pin_name [$bterm getName] -layer [pin_layer $iterm] \
    -location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] 0] \
    -force_to_die_boundary
}

# Results beside the south strip, the clock just above them
set result_top [expr {[dict get $plan south] - [dbu 1.0]}]
set clock_y [expr {([dict get $plan south] + $lowest_window_pin) / 2}]
place_pin -pin_name clk -layer M4 \
  -location [list 0 [microns $clock_y]] -force_to_die_boundary

set results {}
set south_edge {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] != "NONE"} {
    continue
  }
  set name [$bterm getName]
  if {[string match res_* $name]} {
    lappend results $name
  } elseif {[lsearch -exact $unplaced_west $name] < 0} {
    lappend south_edge $name
  }
}
set_io_pin_constraint -pin_names $results -region left:[format %.3f 1.0]-[format %.3f [microns $result_top]]
set_io_pin_constraint -pin_names $south_edge -region bottom:*
if {[llength $unplaced_west] > 0} {
  set_io_pin_constraint -pin_names $unplaced_west \
    -region left:[format %.3f [microns [dict get $plan south]]]-[format %.3f [microns [$die yMax]]]
}
place_pins -hor_layers {M4 M6} -ver_layers {M5}
