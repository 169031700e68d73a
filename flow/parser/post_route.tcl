# Repair on extracted parasitics
# The estimates before routing put the register tree some 30 to 40 ps later
# than extraction does, while they time the tile spine closely, so the paths
# between the tiles and the top's ports and registers move after routing:
# above all hold on the tiles' scan inputs and setup on their scan outputs.
set_dont_use $::env(DONT_USE_CELLS)
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES) -exact] \
  -hold_margin $::env(ROUTED_HOLD_MARGIN) -hold_args [list -hold_missed_only]
