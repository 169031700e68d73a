# Tile row, strips and grid steps of the top floorplan

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ceil_to {value step} {
  return [expr {(($value + $step - 1) / $step) * $step}]
}

proc lcm {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    set t [expr {$x % $y}]
    set x $y
    set y $t
  }
  return [expr {$a / $x * $b}]
}

# The hardened tiles are the only block instances of the top.
proc tile_instances {} {
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend tiles $inst
    }
  }
  if {[llength $tiles] == 0} {
    utl::error FLW 901 "No hardened tile found in the netlist."
  }
  set masters [lsort -unique [lmap inst $tiles {[$inst getMaster] getName}]]
  if {[llength $masters] != 1} {
    utl::error FLW 902 "Expected one tile master, found: $masters"
  }
  return $tiles
}

# Orders the tiles as the window flows: a tile follows the one that drives
# its inputs, and the first tile is driven by no other.
proc tiles_in_flow_order {} {
  set tiles [tile_instances]
  set next [dict create]
  set driven [dict create]
  foreach inst $tiles {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net == "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set other [$load getInst]
        if {$other != $inst && [$load isInputSignal] && [lsearch -exact $tiles $other] >= 0} {
          dict set next [$inst getName] $other
          dict set driven [$other getName] 1
        }
      }
    }
  }
  set first {}
  foreach inst $tiles {
    if {![dict exists $driven [$inst getName]]} {
      lappend first $inst
    }
  }
  if {[llength $first] != 1} {
    utl::error FLW 903 "The tiles do not form one chain ([llength $first] heads)."
  }
  set order [list [lindex $first 0]]
  while {[dict exists $next [[lindex $order end] getName]]} {
    lappend order [dict get $next [[lindex $order end] getName]]
  }
  if {[llength $order] != [llength $tiles]} {
    utl::error FLW 904 "The tile chain covers [llength $order] of [llength $tiles] tiles."
  }
  return $order
}

# Steps that keep the tile on the rows and its pins on the top's tracks:
# the site and row in x and y, and the pitch of every layer the tile has
# signal pins on.
proc tile_grid_steps {master} {
  set site_width 0
  set row_height 0
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found != "NULL"} {
      set site_width [$found getWidth]
      set row_height [$found getHeight]
    }
  }
  set step_x $site_width
  set step_y $row_height
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] == "POWER" || [$mterm getSigType] == "GROUND"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {[$layer getDirection] == "HORIZONTAL"} {
          set step_y [lcm $step_y [$layer getPitchY]]
        } else {
          set step_x [lcm $step_x [$layer getPitchX]]
        }
      }
    }
  }
  return [list $step_x $step_y $site_width $row_height]
}

# Die, core and tile origins in database units. The tiles stand in one row
# on top of the south strip, after the west strip. The strips take up what the
# die's aspect ratio leaves: the south strip grows in whole y steps, the
# remainder goes to a margin north of the tiles, and the west strip grows only
# where the tile row is too short for the ratio. The core ends at the last
# tile, so that the east margin, like the north one, has no rows, and keeps
# clear of the west and south edges, so that no rail or via lies on them.
proc floorplan_plan {} {
  set tiles [tiles_in_flow_order]
  set master [[lindex $tiles 0] getMaster]
  set tile_width [$master getWidth]
  set tile_height [$master getHeight]
  lassign [tile_grid_steps $master] step_x step_y site_width row_height

  set count [llength $tiles]
  set pitch [ceil_to [expr {$tile_width + [dbu $::env(CHANNEL_WIDTH)]}] $step_x]
  set channel [expr {$pitch - $tile_width}]
  if {$channel > [dbu $::env(CHANNEL_WIDTH_MAX)]} {
    utl::error FLW 905 "Channel of [microns $channel] um is over $::env(CHANNEL_WIDTH_MAX) um."
  }
  set west [ceil_to [dbu $::env(WEST_STRIP_WIDTH)] $step_x]
  set south [ceil_to [dbu $::env(SOUTH_STRIP_HEIGHT)] $step_y]
  set row_length [expr {($count - 1) * $pitch + $tile_width}]
  set east [expr {[ceil_to [expr {$row_length + $channel}] $step_x] - $row_length}]
  set aspect $::env(DIE_ASPECT_RATIO)

  set width [expr {$west + $row_length + $east}]
  set least_height [expr {$south + $tile_height}]
  if {$width < $least_height * $aspect} {
    set west [ceil_to [expr {round(ceil($least_height * $aspect)) - $row_length - $east}] $step_x]
    set width [expr {$west + $row_length + $east}]
  }
  set height [expr {round($width / $aspect)}]
  while {$south + $step_y + $tile_height <= $height} {
    incr south $step_y
  }

  set origins {}
  for {set k 0} {$k < $count} {incr k} {
    lappend origins [list [expr {$west + $k * $pitch}] $south]
  }
  set core_top [expr {min($height, [ceil_to [expr {$south + $tile_height}] $row_height])}]
  set margin_x [ceil_to [dbu 0.4] $site_width]
  set margin_y [expr {2 * $row_height}]
  return [dict create \
    tiles $tiles origins $origins \
    tile_width $tile_width tile_height $tile_height \
    pitch $pitch channel $channel west $west south $south east $east \
    die [list 0 0 $width $height] core [list $margin_x $margin_y [expr {$west + $row_length}] $core_top] \
    north [expr {$height - $south - $tile_height}]]
}
