# Scan chain order by clock leaf, after the clock tree
# Each chain keeps its own flops and its ports. Within it the flops are
# regrouped so that neighbours hang on one leaf of the clock tree, in the order
# in which the leaves were first met along the placed chain, because a shift
# path between two leaves misses hold by the skew and the clock derates of the
# branches and would need delay cells. A synchronizer's stages stay together
# and in order. The caller sets scan_domains and scan_stage_pattern as for the
# stitching.

set block [ord::get_db_block]

# Next flop on the chain from a net: its SI pin, reached directly or through
# buffers, or the chain's output buffer
proc scan_next {net chain} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst getName] eq "scan_out${chain}_buffer"} { return [list end $inst] }
      if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  utl::error FLW 951 "Scan chain $chain breaks at net [$net getName]"
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_file "chain\tposition\tclock\tinstance"
proc scan_leaf_changes {insts} {
  set changes 0
  set previous ""
  foreach inst $insts {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} { incr changes }
    set previous $leaf
  }
  return $changes
}

set dropped 0
set changes_before 0
set changes_after 0
dict for {port chains} $scan_domains {
  foreach chain $chains {
    set head [[[$block findInst scan_in${chain}_buffer] findITerm Y] getNet]

    # The chain as stitched
    set flops {}
    set net $head
    while {1} {
      lassign [scan_next $net $chain] kind inst
      if {$kind eq "end"} break
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    }
    set tail [$block findInst scan_out${chain}_buffer]

    # Units of one flop or one synchronizer, ordered by leaf
    set units {}
    set leaf_rank {}
    set index 0
    foreach inst $flops {
      set name [$inst getName]
      if {[regexp -indices $scan_stage_pattern $name -> number] && [string range $name {*}$number] > 1} {
        set last [lindex $units end]
        lset units end [list [lindex $last 0] [lindex $last 1] [concat [lindex $last 2] [list $inst]]]
        continue
      }
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {![dict exists $leaf_rank $leaf]} { dict set leaf_rank $leaf $index }
      lappend units [list [dict get $leaf_rank $leaf] $index [list $inst]]
      incr index
    }
    set order {}
    foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $units]] {
      lappend order {*}[lindex $unit 2]
    }
    incr changes_before [scan_leaf_changes $flops]
    incr changes_after [scan_leaf_changes $order]

    # Stitch again, and drop the buffers that served the old order alone
    foreach inst $order { [$inst findITerm SI] disconnect }
    [$tail findITerm A] disconnect
    set previous $head
    set position 0
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      puts $chain_file "$chain\t$position\t$port\t[$inst getName]"
      incr position
    }
    [$tail findITerm A] connect $previous
  }
}
close $chain_file

set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
    incr dropped
  }
}
puts "Scan reorder: shift paths between clock leaves $changes_before before, $changes_after after, $dropped chain buffers dropped"
