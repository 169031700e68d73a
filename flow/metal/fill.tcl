# Fill: every filler of the start stays where it is, and no cell is added
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_2_route.odb $::env(METAL_START_SDC)
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
