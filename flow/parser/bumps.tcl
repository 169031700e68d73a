# Bump map and supply sources, from the grid just built
# bumps.py reads the straps from a DEF of this stage and writes the bump list,
# the flow's drop sources and sign-off's feed points to results/bumps.
set grid_def $::env(OBJECTS_DIR)/2_4_floorplan_pdn.def
write_def $grid_def
exec python3 [file join [file dirname [info script]] bumps.py] $grid_def $::env(RESULTS_DIR)/bumps \
  --pitch $::env(BUMP_PITCH) --pad $::env(BUMP_PAD_SIZE) --volts $::env(VOLTAGE) >@ stdout
