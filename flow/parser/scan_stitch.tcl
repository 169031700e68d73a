# Scan chains of the top's own flops, after the first global placement
# Four core chains and one ring chain; the tiles' chains run straight from
# their pins to the top's ports and are not touched here.
set scan_domains {clk {72 73 74 75} ring_clk {76}}
set scan_stage_pattern {\.stage(\d+)(?!\d)}
set scan_buffer BUFx4_ASAP7_75t_L
set scan_static_ports {scan_en test_mode}
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# Chain ports below the chain ends
# The chains are cut from the placement, so their ports, placed with the
# floorplan, move on the south edge to the first and last flop of each chain,
# and their buffers with them. A port goes to the nearest M5 track that keeps
# two tracks clear of every other port on that edge.
set block [ord::get_db_block]
set bottom [[$block getCoreArea] yMin]
set m5 [[ord::get_db_tech] findLayer M5]
set track_pitch [$m5 getPitchX]
set track_offset [lindex [[$block findTrackGrid $m5] getGridX] 0]

proc free_track_x {block x pitch offset moving} {
  set taken {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq $moving || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMin] == 0} {
      lappend taken [$box xCenter]
    }
  }
  set home [expr {$offset + round(double($x - $offset) / $pitch) * $pitch}]
  for {set step 0} {1} {incr step} {
    foreach candidate [list [expr {$home + $step * $pitch}] [expr {$home - $step * $pitch}]] {
      set clear 1
      foreach other $taken {
        if {abs($other - $candidate) < 2 * $pitch} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
}

foreach chain [concat {*}[dict values $scan_domains]] {
  set in_buffer [$block findInst scan_in${chain}_buffer]
  set out_buffer [$block findInst scan_out${chain}_buffer]
  foreach iterm [[[$in_buffer findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $in_buffer} {
      set first [$iterm getInst]
    }
  }
  set last [[[[$out_buffer findITerm A] getNet] getFirstOutput] getInst]
  foreach {port buffer flop} [list scan_in\[$chain\] $in_buffer $first scan_out\[$chain\] $out_buffer $last] {
    set x [free_track_x $block [lindex [scan_center $flop] 0] $track_pitch $track_offset $port]
    place_pin -pin_name $port -layer M5 -location [list [ord::dbu_to_microns $x] 0] -force_to_die_boundary
    $buffer setLocation $x $bottom
  }
}

# The scan and port buffers are new cells: join their supply pins.
global_connect
