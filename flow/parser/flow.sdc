# Top constraints as the flow reads them
# The flow copies this file into its results and reads the copy, so the
# functional constraints are named by their full path.
source $::env(PARSER_SDC)

# Scan enable
# The flow times scan_en as a free input, so that the shift paths from each
# flop to the next one's scan input get hold repair. Sign-off holds it by case
# analysis in each mode, where it is static in operation and has 45% of the
# 10 ns shift period, so its setup at the core clock is no real path.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
