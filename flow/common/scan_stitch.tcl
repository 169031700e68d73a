# Scan chain stitching by placement
# The caller sets scan_domains (clock port to chain indices), scan_stage_pattern
# (its first group is a synchronizer flop's stage number), scan_buffer (a cell
# with pins A and Y for the scan ports) and scan_static_ports (test inputs held
# by case analysis in operation, scan_en among them).

set block [ord::get_db_block]
set db [ord::get_db]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs $input }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [scan_clock_port [[$inst findITerm CLK] getNet]]
    }
    if {[llength $inputs] == 1} {
      return [scan_clock_port [[lindex $inputs 0] getNet]]
    }
    utl::error FLW 921 "Clock net [$net getName] is driven by [$inst getName], which is no buffer, inverter or clock gate"
  }
  utl::error FLW 922 "Clock net [$net getName] has no driver"
}

proc scan_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc scan_center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops by clock domain, with each synchronizer's stages kept together in order
set stages {}
set units {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [scan_clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_domains $port]} {
    utl::error FLW 923 "[$inst getName] is clocked from $port, which has no scan chain"
  }
  set name [$inst getName]
  if {[regexp -indices $scan_stage_pattern $name -> number]} {
    set key [string replace $name {*}$number #]
    dict lappend stages [list $port $key] [list [string range $name {*}$number] $inst]
  } else {
    dict lappend units $port [list $inst]
  }
}
set synchronizers 0
dict for {key members} $stages {
  set ordered [lmap member [lsort -integer -index 0 $members] { lindex $member 1 }]
  if {[llength $ordered] > 1} { incr synchronizers }
  dict lappend units [lindex $key 0] $ordered
}

set buffer_master [$db findMaster $scan_buffer]
set scan_buffers {}

# Port buffers for the static test inputs
# The flow's port buffering leaves out inputs under case analysis, and every
# port that switches needs a buffer, so these get theirs here.
foreach port $scan_static_ports {
  set term [$block findBTerm $port]
  set port_net [$term getNet]
  set loads [$port_net getITerms]
  if {[llength $loads] == 0} continue
  set first_master [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match BUF* [$first_master getName]]} continue
  set buffer [odb::dbInst_create $block $buffer_master ${port}_buffer]
  lappend scan_buffers $buffer
  $buffer setLocation {*}[scan_center $term]
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block ${port}_buffered]
  foreach load $loads {
    $load disconnect
    $load connect $buffered
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
}
set enable_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set enable_net [[$enable_buffer findITerm Y] getNet]

set chain_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_file "chain\tposition\tclock\tinstance"

dict for {port chains} $scan_domains {
  if {![dict exists $units $port]} {
    utl::error FLW 924 "No flop is clocked from $port"
  }
  set queue [lsort -integer -index 0 [lmap unit [dict get $units $port] {
    list [lindex [scan_center [lindex $unit 0]] 0] $unit
  }]]
  set flops 0
  foreach entry $queue { incr flops [llength [lindex $entry 1]] }
  set count [llength $chains]

  set chain_number 0
  foreach chain $chains {
    set target [expr {$flops / $count + ($chain_number < $flops % $count ? 1 : 0)}]
    incr chain_number

    # Chains are strips of equal flop count from west to east. A synchronizer
    # that would overrun its strip gives way to the next single flop.
    set strip {}
    set length 0
    while {$length < $target} {
      set pick 0
      while {$length + [llength [lindex $queue $pick 1]] > $target} {
        incr pick
        if {$pick >= [llength $queue]} {
          utl::error FLW 925 "Chain $chain on $port cannot reach $target flops without splitting a synchronizer"
        }
      }
      set unit [lindex $queue $pick 1]
      set queue [lreplace $queue $pick $pick]
      lappend strip $unit
      incr length [llength $unit]
    }

    # North through the west half and back south through the east half, so
    # that both ends lie near the scan pins on the south edge. The scan flops
    # have QN only, so the data inverts at every stage.
    set strip [lsort -integer -index 0 [lmap unit $strip { list [lindex [scan_center [lindex $unit 0]] 0] $unit }]]
    set half [expr {[llength $strip] / 2}]
    set north [lrange $strip 0 [expr {$half - 1}]]
    set south [lrange $strip $half end]
    set north [lmap entry $north { list [lindex [scan_center [lindex $entry 1 0]] 1] [lindex $entry 1] }]
    set south [lmap entry $south { list [lindex [scan_center [lindex $entry 1 0]] 1] [lindex $entry 1] }]
    set order {}
    foreach entry [concat [lsort -integer -index 0 $north] [lsort -integer -decreasing -index 0 $south]] {
      lappend order {*}[lindex $entry 1]
    }

    # Scan input through its port buffer
    set in_term [$block findBTerm scan_in\[$chain\]]
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block scan_in\[$chain\]]
      $in_term connect $in_net
    }
    set in_buffer [odb::dbInst_create $block $buffer_master scan_in${chain}_buffer]
    lappend scan_buffers $in_buffer
    $in_buffer setLocation {*}[scan_center $in_term]
    $in_buffer setPlacementStatus PLACED
    [$in_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block scan_in${chain}_buffered]
    [$in_buffer findITerm Y] connect $previous

    set position 0
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $enable_net
      set previous [scan_net $block [$inst findITerm QN] scan_chain${chain}_$position]
      puts $chain_file "$chain\t$position\t$port\t[$inst getName]"
      incr position
    }

    # Scan output: the tie cell and port buffer of the netlist give way to the last flop
    set out_term [$block findBTerm scan_out\[$chain\]]
    set out_net [$out_term getNet]
    set stale {}
    set net $out_net
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set driver_inst [$driver getInst]
      set driver_master [[$driver_inst getMaster] getName]
      if {[string match TIE* $driver_master]} {
        lappend stale $driver_inst
        break
      }
      if {![string match BUF* $driver_master] || [llength [$net getITerms]] > 2} {
        utl::error FLW 926 "scan_out\[$chain\] is driven by [$driver_inst getName] ($driver_master), not by a tie cell"
      }
      lappend stale $driver_inst
      set net [[$driver_inst findITerm A] getNet]
      if {[llength [$net getITerms]] > 2} {
        utl::error FLW 927 "The tie net of scan_out\[$chain\] has other loads"
      }
    }
    foreach inst $stale {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        $iterm disconnect
        if {$net ne $out_net && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
    }
    set out_buffer [odb::dbInst_create $block $buffer_master scan_out${chain}_buffer]
    lappend scan_buffers $out_buffer
    $out_buffer setLocation {*}[scan_center $out_term]
    $out_buffer setPlacementStatus PLACED
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net

    puts [format "Scan chain %d on %s: %d flops, from %s to %s" $chain $port $position \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}
close $chain_file
puts "Scan stitch: $synchronizers synchronizers kept in stage order, scan_en on [$enable_net getName]"

# Supply pins of the port and chain buffers
# global_connect finds no connection rules in this step, so the pins are
# joined to the block's own supply nets directly.
set supply_nets {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND} && ![dict exists $supply_nets $type]} { dict set supply_nets $type $net }
}
foreach inst $scan_buffers {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {![dict exists $supply_nets $type]} continue
    $iterm connect [dict get $supply_nets $type]
    $iterm setSpecial
  }
}
