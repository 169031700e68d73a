# Spares wired into logic: ties cut, pins joined to their new nets
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(METAL_START_ODB) $::env(METAL_START_SDC)
set block [ord::get_db_block]

# Edits
# Each line of the patch is: instance, pin, net before, net after. A pin that
# is cut from its tie or from the old logic net joins the new net, which is
# made on first use. Every changed net keeps its wiring: the router takes
# the way off a pin that the net lost and adds one to a pin that it gained.
set changed [dict create]
set edits 0
set patch [open $::env(METAL_PATCH)]
while {[gets $patch line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line "\t"] inst_name pin_name before after
  if {$inst_name eq "instance"} {
    continue
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 980 "No instance $inst_name."
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 981 "No pin $pin_name on $inst_name."
  }
  set net [$iterm getNet]
  set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
  if {$net_name ne $before} {
    utl::error FLW 982 "$inst_name/$pin_name is on $net_name, not $before."
  }
  if {$net ne "NULL"} {
    $iterm disconnect
    dict set changed $before 1
  }
  set new [$block findNet $after]
  if {$new eq "NULL"} {
    set new [odb::dbNet_create $block $after]
    $new setSigType SIGNAL
  }
  $iterm connect $new
  dict set changed $after 1
  incr edits
}
close $patch

# Nets to route
set list [open $::env(RESULTS_DIR)/7_changed_nets.txt w]
puts $list [join [lsort [dict keys $changed]] "\n"]
close $list
utl::info FLW 983 "$edits pins moved, [dict size $changed] nets to route."

write_db $::env(RESULTS_DIR)/7_1_reconnect.odb
