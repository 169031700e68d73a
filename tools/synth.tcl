# Synthesis of one level with gatesyn: gatesyn tools/synth.tcl LEVEL OUT [ENTRIES]

lassign $argv level out entries
if {$level ni {parse_stage parser} || $out eq ""} {
  error "usage: gatesyn tools/synth.tcl parse_stage|parser OUT_FOLDER \[ENTRIES\]"
}
set root [file normalize [file join [file dirname [info script]] ..]]
file mkdir $out

set threads 4
if {[info exists env(SYNTH_THREADS)]} {
  set threads $env(SYNTH_THREADS)
}
set_thread_count $threads

# Libraries
# LVT is read first, so its units hold and flops and clock gates come from it.
# RVT is read only for the port driver of the constraints and for the clock
# gate and reset select cells that the RTL names, and no RVT cell is chosen by
# synthesis.
set kit $env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach flavour {LVT SLVT RVT} {
  set groups {AO INVBUF OA SEQ SIMPLE}
  if {$flavour eq "RVT"} {
    set groups {AO INVBUF SEQ}
  }
  foreach group $groups {
    set found [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "expected one $group $flavour SS library, found: $found"
    }
    read_liberty $found
    lappend libraries $found
  }
}
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
flow_source $kit/setRC.tcl

# Cells kept out
# DFFHQx4 has no scan twin, and scan flops and clock gates come only from the
# layout's scan swap and from the RTL. The smallest sizes are left out as in the
# layout flow, to ease routing. SLVT is kept to logic cells.
set_dont_use {
  DFFHQx4_ASAP7_75t_*
  SDF*
  ICG*
  *x1p*_ASAP7*
  *xp*_ASAP7*
  *_ASAP7_75t_R
  DFF*_ASAP7_75t_SL
  DHL*_ASAP7_75t_SL
  DLL*_ASAP7_75t_SL
}

# SLVT share
# Each SLVT cell is priced as larger than its LVT twin by this share, which
# holds SLVT under the specification's share of the cells.
set leak_price 0.04
if {[info exists env(SYNTH_LEAK_PRICE)]} {
  set leak_price $env(SYNTH_LEAK_PRICE)
}
set_layout_estimate -figures [list leak_price $leak_price]

# Registers
# Registers keep their names and polarity, and none is merged or dropped as
# constant, so that the sign-off check against the RTL pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Unknown values
# The datapath registers have no reset. Where a choice between two equal arms
# would leave the gates at x after reset while the RTL has a value, it is built
# so that a four-state simulation of the netlist agrees with the RTL.
set_design_rules -needed_arms

# Hierarchy
# Logic is optimized across module borders, then grouped back under its
# module's name (u_table._123_), so that the layout scripts can find it.
set_keep_hierarchy -all -across

# Sources
# SYNTH_RTL names a patched copy of the RTL for an ECO.
set rtl $root/rtl
if {[info exists env(SYNTH_RTL)]} {
  set rtl [file normalize $env(SYNTH_RTL)]
}
set sources [glob $rtl/tile/*_pkg.sv]
lappend sources {*}[lsort [glob $rtl/common/*.sv]]
foreach file [lsort [glob $rtl/tile/*.sv]] {
  if {$file ni $sources} {
    lappend sources $file
  }
}
if {$level eq "parser"} {
  lappend sources {*}[lsort [glob -nocomplain $rtl/top/*_pkg.sv]]
  foreach file [lsort [glob $rtl/top/*.sv]] {
    if {$file ni $sources} {
      lappend sources $file
    }
  }
  read_rtl -top parser -blackbox parse_stage {*}$sources
} elseif {$entries ne ""} {
  read_rtl -top parse_stage -parameter ENTRIES=$entries {*}$sources
} else {
  read_rtl -top parse_stage {*}$sources
}

# Constraints
# Port budgets count from the registers' mean clock arrival at sign-off, so the
# clocks are ideal here. gatesyn would otherwise charge its estimate of the tree
# to every port path.
# SYNTH_SDC names the functional constraints of another speed grade.
set sdc $root/constraints/${level}_func.sdc
if {[info exists env(SYNTH_SDC)]} {
  set sdc [file normalize $env(SYNTH_SDC)]
}
read_sdc -read_dir /opt/signoff $sdc
set_clock_latency 0 [all_clocks]

# Build
synthesize -stages $out/stages

# Results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/design_rules.txt
write_netlist -flat -paths $out/$level.v
write_register_record -flat $out/registers.tsv
write_reference -findings $out/reference.findings $out/reference.v

# Cell counts
# Logic cells leave out buffers and tie cells, as the sign-off size check does.
# The top's tiles are black boxes and are not counted.
set total 0
set logic 0
set slvt 0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $name]} {
    continue
  }
  incr total
  if {![get_property $cell is_buffer] && ![string match TIE* $name]} {
    incr logic
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set counts [open $out/counts.txt w]
puts $counts "level $level"
puts $counts "entries [expr {$entries eq "" ? "default" : $entries}]"
puts $counts "cells $total"
puts $counts "logic_cells $logic"
puts $counts "slvt_cells $slvt"
puts $counts [format "slvt_share %.3f" [expr {double($slvt) / $total}]]
puts $counts [format "worst_slack_ps %.1f" [worst_slack -max]]
close $counts

# Equivalence job
# eqcheck runs in the real folder above this one, since it refuses inputs in
# its working folder and paths through a symbolic link.
set folder [file tail $out]
set job [open $out/eqcheck.yaml w]
puts $job "input_paths:"
puts $job "  - \['$folder/reference.v', '$folder/reference.v.boxes'\]"
puts $job "  - \['$folder/$level.v', '$folder/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: \[[join [lmap file $libraries {format '%s' $file}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[clk, ring_clk\]"
puts $job "control_rule: off"
puts $job "hints: \['$folder/stages'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: 3600"
puts $job "report_json: '$folder/eqcheck.json'"
puts $job "log_file: '$folder/eqcheck.log'"
close $job
