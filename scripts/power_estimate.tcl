# Power of a flow's routed tile on sign-off's activity, at TT
# The flow's own extraction stands in for sign-off's parasitics, so a figure
# here compares layouts with each other, not with sign-off's power_mw. Cells
# without sign-off's activity (new buffers of another layout) take the
# timer's propagated activity.
foreach name {DEF SPEF ACTIVITY PORTS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL  $name is not set or not readable"
    exit 1
  }
}

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/*_TT_nldm_2*.lib*] {
  if {![string match *SRAM* $lib]} { read_liberty $lib }
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(PORTS)
namespace eval ::so {}
source $::env(ACTIVITY)

# Groups
set groups {}
set counts {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set name [get_full_name $inst]
  if {[string match SDFH* $cell]} {
    set group registers
  } elseif {[string match ICG* $cell]} {
    set group "clock gates"
  } elseif {[string match clkbuf* $name]} {
    set group "clock buffers"
  } elseif {[string match hold* $name]} {
    set group "hold buffers"
  } else {
    set group "logic and repair"
  }
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  dict set groups $group [expr {[dict exists $groups $group] ? [dict get $groups $group] + $power : $power}]
  dict incr counts $group
}
set total 0.0
dict for {group power} $groups {
  puts [format "%-18s %6d cells %8.3f mW" $group [dict get $counts $group] [expr {$power * 1e3}]]
  set total [expr {$total + $power}]
}
puts [format "total %.3f mW" [expr {$total * 1e3}]]
