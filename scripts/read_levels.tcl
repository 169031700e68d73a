# Routed netlists and parasitics of one level at one corner, for timing
# At the top the tile's netlist is linked under every tile instance, and each
# copy gets the tile's parasitics at its own path, so the top is timed flat.

proc level_input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
  set value $::env($name)
  if {[string match *_NETLIST $name] || [string match *_SPEF $name] || $name eq "TIMING_SDC"} {
    if {![file readable $value]} {
      puts "FAIL  $name: $value is missing"
      exit 1
    }
  }
  return $value
}

# The timer's own settings, so that it reads gates as sign-off does
source [level_input TIMER_SETUP]

set level [level_input LEVEL]
set corner [level_input CORNER]
set tile_netlist [level_input TILE_NETLIST]
set tile_spef [level_input TILE_SPEF]
if {$level eq "parser"} {
  set top_netlist [level_input TOP_NETLIST]
  set top_spef [level_input TOP_SPEF]
}
set timing_sdc [level_input TIMING_SDC]

# Kit libraries of the corner, every threshold voltage
set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $corner]} {
  puts "FAIL  corner $corner is none of [dict keys $corner_tags]"
  exit 1
}
set tag [dict get $corner_tags $corner]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                  OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                  SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
    read_liberty $library_dir/asap7sc7p5t_$name
  }
}

# Netlists
read_verilog $tile_netlist
if {$level eq "parser"} {
  read_verilog $top_netlist
}
link_design $level

# Tiles in data-flow order, each found from the tile that drives its in_valid
set tiles {}
if {$level eq "parser"} {
  set instances [lmap tile [get_cells -quiet -filter "ref_name == parse_stage" *] { get_full_name $tile }]
  if {[llength $instances] != 8} {
    puts "FAIL  [llength $instances] tile instances linked, wanted 8"
    exit 1
  }
  set next_tile {}
  set first_tiles {}
  foreach name $instances {
    set driver ""
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/in_valid]]] {
      if {[get_property $pin direction] ne "output"} continue
      foreach other $instances {
        if {[get_full_name $pin] eq "$other/out_valid"} { set driver $other }
      }
    }
    if {$driver eq ""} {
      lappend first_tiles $name
    } else {
      dict set next_tile $driver $name
    }
  }
  if {[llength $first_tiles] != 1} {
    puts "FAIL  tiles fed from the top: $first_tiles"
    exit 1
  }
  set tiles $first_tiles
  while {[dict exists $next_tile [lindex $tiles end]]} {
    lappend tiles [dict get $next_tile [lindex $tiles end]]
  }
  if {[llength $tiles] != 8} {
    puts "FAIL  the tile chain holds [llength $tiles] tiles, wanted 8"
    exit 1
  }
}

# Parasitics before the constraints, so that the mean clock arrival that the
# constraints take as reference is measured on the extracted wires
proc read_parasitics {} {
  if {$::level eq "parser"} {
    read_spef $::top_spef
    foreach tile $::tiles {
      read_spef -path $tile $::tile_spef
    }
  } else {
    read_spef $::tile_spef
  }
}
read_parasitics

# Constraints behind a built tree
set ::clock_tree_built 1
read_sdc $timing_sdc
set_propagated_clock [all_clocks]

# The port loads that the constraints set are timed right only once the
# parasitics are read again.
read_parasitics

# Clock insertion delay at each register of a clock, by owner (the top or a
# tile instance): the midpoint of early and late arrival, as the port budgets
# count it. Pins without a propagated arrival are counted under "unknown".
proc clock_insertion {clock} {
  set groups {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
      dict lappend groups unknown [get_full_name $pin]
      continue
    }
    set name [get_full_name $pin]
    set owner top
    foreach tile $::tiles {
      if {[string first "$tile/" $name] == 0} { set owner $tile }
    }
    dict lappend groups $owner [expr {($early + $late) / 2.0}]
  }
  return $groups
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
