# One routed level at one corner, with the tile as a block at the top

proc level_input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
  return $::env($name)
}

proc level_file {path} {
  if {![file readable $path]} {
    puts "FAIL  $path is missing"
    exit 1
  }
  return $path
}

set level [level_input LEVEL]
set corner [level_input CORNER]
set results [level_input RESULTS]
set corner_tags {slow SS typical TT fast FF}
set view_suffixes {slow slow typical typ fast fast}
if {![dict exists $corner_tags $corner]} {
  puts "FAIL  corner $corner is none of [dict keys $corner_tags]"
  exit 1
}
set tag [dict get $corner_tags $corner]

# Kit views, every threshold voltage
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef [level_file $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [level_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach vt {LVT SLVT RVT} {
  foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                  OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                  SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
    read_liberty [level_file $platform/lib/NLDM/asap7sc7p5t_$name]
  }
}

# The tile's abstract and timing view, at the top only
if {$level eq "parser"} {
  set tile_results [level_input TILE_RESULTS]
  read_lef [level_file $tile_results/parse_stage.lef]
  read_liberty [level_file $tile_results/parse_stage_[dict get $view_suffixes $corner].lib]
}

# Netlist and parasitics, by default the flow's own in the results folder
proc level_default {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set netlist [level_file [level_default NETLIST $results/6_final.v]]
set spef [level_file [level_default SPEF $results/6_final.spef]]
read_verilog $netlist
link_design $level
read_spef $spef
