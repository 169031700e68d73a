# Tile clock spine
# A trunk of cells along the south strip, one under each group of tiles,
# chained west to east from the clock port, and a leaf buffer from each trunk
# cell to each tile's pin. Tile 0 gets the earliest clock and each later
# group a little more, as the window flows: a later tile only eases the
# rotator paths between tiles, and the step per group stays well inside the
# hold margin of the fields that cross the channel from a register.
source [file join [file dirname [info script]] layout.tcl]

set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster $::env(TILE_CLOCK_TRUNK_CELL)]
set trunk_inverts [[lindex [get_lib_cells $::env(TILE_CLOCK_TRUNK_CELL)] 0] is_inverter]
set leaf_buffer [[ord::get_db] findMaster $::env(TILE_CLOCK_LEAF_BUFFER)]
set leaf_inverter [[ord::get_db] findMaster $::env(TILE_CLOCK_LEAF_INVERTER)]
set step_master [[ord::get_db] findMaster $::env(TILE_CLOCK_STEP_CELL)]

# Rows below a tile, nearest first, under a given x
proc rows_below {block inst x} {
  set below {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [[$inst getBBox] yMin] && [$box xMin] <= $x && $x <= [$box xMax]} {
      lappend below [$box yMin]
    }
  }
  return [lsort -integer -decreasing $below]
}

proc add_buffer {block master name x y input output} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

# Nets are named apart from the cells that drive them, or a parasitics reader
# takes a net's inner nodes for pins of the cell of the same name.
proc clock_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# The trunk wires are wide and spaced, and run on M6 along the strip,
# because the spine's length, not its load, sets the tiles' latency. The
# router keeps the wider rule only where the rails' via stacks leave room.
# One trunk cell serves a group of neighbouring tiles from the middle of
# their clock pins, so that the trunk has few stages. Where the trunk cells
# are inverters, the leaves below every other one are inverters too.
# Every second tile in flow order gets a step cell ahead of its leaf, which
# clocks it about half a trunk stage later than the tile before it. The
# clock then steps by about half a trunk stage from each tile to the next,
# rather than by a whole one between pairs, and stays within the skew that
# the tile's input hold budget allows. The last tile has no tile after it,
# and its outputs to the top's registers have the least setup time, so it
# gets no step cell.
create_ndr -name tile_clock_trunk -width *2 -spacing *2

set group_size $::env(TILE_CLOCK_GROUP)
set trunk_net [[$block findBTerm clk] getNet]
set inverted 0
for {set first 0} {$first < [llength $::tile_clock_pins]} {incr first $group_size} {
  set group [lrange $::tile_clock_pins $first [expr {$first + $group_size - 1}]]
  set pins {}
  foreach entry $group {
    lassign $entry inst pin_name
    lappend pins [$inst findITerm $pin_name]
  }
  set xs [lmap iterm $pins {expr {[[$iterm getBBox] xCenter]}}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  lassign [rows_below $block [lindex $group 0 0] $x] leaf_y trunk_y

  set index [expr {$first / $group_size}]
  set next_net [clock_net $block tile_clock_trunk_net_$index]
  add_buffer $block $trunk_master tile_clock_trunk_$index $x $trunk_y $trunk_net $next_net
  assign_ndr -ndr tile_clock_trunk -net tile_clock_trunk_net_$index
  set inverted [expr {$inverted ^ $trunk_inverts}]
  set leaf_master [expr {$inverted ? $leaf_inverter : $leaf_buffer}]
  foreach iterm $pins x $xs {
    set leaf_input $next_net
    if {$first % 2 == 1 && $first < [llength $::tile_clock_pins] - 1} {
      set leaf_input [clock_net $block tile_clock_step_net_$first]
      add_buffer $block $step_master tile_clock_step_$first $x $trunk_y $next_net $leaf_input
    }
    if {$first == 0 && [info exists ::env(TILE_CLOCK_FIRST_CELL)]} {
      set leaf_input [clock_net $block tile_clock_first_net]
      add_buffer $block [[ord::get_db] findMaster $::env(TILE_CLOCK_FIRST_CELL)] tile_clock_first $x $trunk_y \
        $next_net $leaf_input
    }
    set leaf_net [clock_net $block tile_clock_leaf_net_$first]
    add_buffer $block $leaf_master tile_clock_leaf_$first $x $leaf_y $leaf_input $leaf_net
    $iterm connect $leaf_net
    incr first
  }
  incr first -[llength $pins]
  set trunk_net $next_net
}
global_connect
set_net_routing -layers M5-M7 [get_nets tile_clock_*]

# The repairs leave the spine as built.
set_dont_touch [get_cells tile_clock_*]
set_dont_touch [get_nets tile_clock_*]
utl::info FLW 921 "Tile clock spine of [llength [get_cells tile_clock_trunk_*]] trunk, [llength [get_cells tile_clock_step_*]] step and [llength [get_cells tile_clock_leaf_*]] leaf cells."

# Register tree delay
# Buffers between the clock port and the register tree's root hold the
# registers back behind the tiles, for the tiles' outputs to the aligner and
# the scan ports.
set port_net [[$block findBTerm clk] getNet]
foreach iterm [$port_net getITerms] {
  if {![string match tile_clock_* [[$iterm getInst] getName]]} {
    set root_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set root_box [[$iterm getInst] getBBox]
  }
}
for {set stage 0} {$stage < $::env(REGISTER_CLOCK_DELAY)} {incr stage} {
  set buffer [insert_buffer -buffer_cell $::env(REGISTER_CLOCK_DELAY_BUFFER) -load_pins [get_pins $root_pin] \
    -location [list [microns [$root_box xMin]] [microns [$root_box yMax]]] \
    -buffer_name register_clock_delay -net_name register_clock_delay_net]
  set root_pin [get_full_name [get_pins -of_objects $buffer -filter "direction == input"]]
}

