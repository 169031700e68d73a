# Static drop of the top grid, fed at the bumps
# IR_STAGE names the database and the sources are the bumps of the grid step.
# Each tile draws TILE_POWER_MW, its own workload run's power, since its
# timing view carries none. The top's own cells take their power from the
# sign-off power report of the workload run where IR_INSTANCE_POWER names one,
# and from a flat activity otherwise.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IR_STAGE).odb $::env(IR_STAGE).sdc

source [file join [file dirname [info script]] upper_rc.tcl]

set_power_activity -input -activity 0.5
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(TILE_POWER_MW) / 1000.0}]
  }
}

# Workload power of the top's own cells, one row an instance, total in watts
if {[info exists ::env(IR_INSTANCE_POWER)] && [file exists $::env(IR_INSTANCE_POWER)]} {
  set report [open $::env(IR_INSTANCE_POWER)]
  gets $report
  set count 0
  set total 0.0
  while {[gets $report line] >= 0} {
    lassign [split $line "\t"] name cell internal switching leakage power
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || $power <= 0} {
      continue
    }
    set_pdnsim_inst_power -inst $name -power $power
    incr count
    set total [expr {$total + $power}]
  }
  close $report
  utl::info FLW 930 [format "Workload power of %d top cells: %.2f mW." $count [expr {1000 * $total}]]
}

set prefix $::env(REPORTS_DIR)/$::env(IR_STAGE)_ir
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -vsrc $::env(RESULTS_DIR)/bumps/$net.vsrc \
    -voltage_file ${prefix}_$net.csv -error_file ${prefix}_$net.errors
}
