# Static drop of the top grid, fed at the bumps
# IR_STAGE names the database and the sources are the bumps of the grid step.
# Each tile draws TILE_POWER_MW, since its timing view carries no power.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IR_STAGE).odb $::env(IR_STAGE).sdc

source [file join [file dirname [info script]] upper_rc.tcl]

set_power_activity -input -activity 0.5
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(TILE_POWER_MW) / 1000.0}]
  }
}

set prefix $::env(REPORTS_DIR)/$::env(IR_STAGE)_ir
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -vsrc $::env(RESULTS_DIR)/bumps/$net.vsrc \
    -voltage_file ${prefix}_$net.csv -error_file ${prefix}_$net.errors
}
