# Aligned register region
# The placer, free to place the return path anywhere, pulls the aligned
# register west towards the result register and the counters, so that tile
# 7's valid bit and metadata cross most of the die to reach it in the cycle
# that starts behind the tiles' own insertion delay. The aligned register is
# held in a band under the last two tiles, where those outputs leave, and the
# return register is free to take the way west. Other cells keep out of a
# region, so the band leaves the port buffers at the south edge and the tile
# clock buffers under the tiles their rows.
source [file join [file dirname [info script]] layout.tcl]

set block [ord::get_db_block]
set tiles [tiles_in_flow_order]
set core [$block getCoreArea]
set strip_top [[[lindex $tiles 0] getBBox] yMin]

# The gate that drives a register's data input alone goes with the register,
# or the placer can leave it far off, on the way to its other inputs.
proc sole_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
    return ""
  }
  return [$driver getInst]
}

proc register_region {block name pattern x1 y1 x2 y2} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  set registers 0
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    $group addInst $inst
    incr registers
    set gate [sole_driver [$inst findITerm D]]
    if {$gate ne ""} {
      $group addInst $gate
      incr gates
    }
  }
  utl::info FLW 916 [format "Region %s: %d registers and %d gates in %.3f %.3f %.3f %.3f um" \
    $name $registers $gates [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
}

set band_top [expr {$strip_top - [dbu $::env(ALIGNED_BAND_TOP)]}]
set band_bottom [expr {$band_top - [dbu $::env(ALIGNED_BAND_HEIGHT)]}]
register_region $block aligned_register u_aligner.aligned_* \
  [[[lindex $tiles end-1] getBBox] xMin] $band_bottom [$core xMax] $band_top
