# Scan flops, after the floorplan
source [file join [file dirname [info script]] .. common scan_swap.tcl]
