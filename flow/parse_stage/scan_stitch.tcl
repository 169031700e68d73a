# Scan chains, after the first global placement
source [file join [file dirname [info script]] scan_config.tcl]
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
