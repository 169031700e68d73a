# After the clock tree

# Shift paths within clock leaves
source [file join [file dirname [info script]] scan_config.tcl]
source [file join [file dirname [info script]] .. common scan_reorder.tcl]

# Repair
# The constraints are read again with the tree built, so that the port
# budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(TILE_SDC)
set_propagated_clock [all_clocks]

# In scan shift the resets are synchronous inputs with a hold check into
# their synchronizers, which the functional constraints waive. The flow
# times the functional mode alone, so it takes the waiver back to pad them.
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
