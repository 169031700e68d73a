# Scan flop swap
# Each DFFHQN or DFFLQN flop is replaced by the scan flop of the same edge,
# drive and threshold voltage, under its own name. The scan flops' D, CLK and
# QN behave as before while SE is low; SE and SI stay open until the chains
# are stitched. The kit has no scan flop with Q or with an asynchronous set or
# reset, so any such flop stops the flow.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![string match DFF* $master_name]} continue
  if {![regsub {^DFF([HL])QN} $master_name {SDF\1} scan_name]} {
    utl::error FLW 911 "[$inst getName] ($master_name) has no scan flop in the kit"
  }
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 912 "$scan_name for [$inst getName] is not in the libraries read"
  }

  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}.scan]
  $scan_inst setOrient [$inst getOrient]
  $scan_inst setLocation {*}[$inst getLocation]
  $scan_inst setPlacementStatus [$inst getPlacementStatus]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

puts "Scan swap: $swapped flops"
