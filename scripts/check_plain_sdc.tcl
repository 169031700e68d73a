# Hand-off constraints read in a fresh timer session, which must report nothing

proc check_input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
  return $::env($name)
}

set level [check_input LEVEL]
set corner [check_input CORNER]
set netlist [check_input NETLIST]
set corner_tags {slow SS typical TT fast FF}
set tag [dict get $corner_tags $corner]

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                  OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                  SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
    read_liberty $library_dir/asap7sc7p5t_$name
  }
}
if {$level eq "parser"} {
  read_liberty [check_input TILE_LIB]
}
read_verilog $netlist
link_design $level

# Sign-off's SDC procedures are not where the hand-off goes, so a constraints
# file that sources any file fails here, even on a machine that has them.
rename source tcl_source
proc source {args} {
  error "sources [lindex $args end]"
}

# Any message while the file is read fails it, an unknown command or a query
# that matches nothing among them.
set sdc [check_input SDC]
sta::redirect_string_begin
set status [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
set faults {}
if {$status} {
  lappend faults "stopped: $error"
}
foreach line [split $messages "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend faults [string trim $line]
  }
}
if {[llength $faults]} {
  puts "FAIL  $sdc"
  foreach fault [lrange $faults 0 9] {
    puts "        $fault"
  }
  exit 1
}
puts "pass  $sdc reads cleanly at $corner, clocks [lmap clock [all_clocks] { get_name $clock }]"
