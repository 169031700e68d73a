# Top constraints as the flow reads them, release 2.1
source [file join [file dirname $::env(PARSER_FLOW_SDC)] .. parser_g155 flow.sdc]

# Core scan outputs' hold
# The flow reads them in functional mode, repaired to the scan ports' margin,
# and the flat check's shift mode read 34 ps less: +3.7 ps at FF (top run
# 49). Their minimum delay takes SCAN_OUTPUT_HOLD_MARGIN more in the flow.
set_output_delay {*}$core_clock -min $::env(SCAN_OUTPUT_HOLD_MARGIN) [get_ports $core_scan_out]
