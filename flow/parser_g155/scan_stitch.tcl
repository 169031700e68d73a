# Scan chains of the top's own flops, after the first global placement, as
# release 1.3 stitches them. Release 1.3's script then moves each chain's
# ports to the chain's ends; the speed grade keeps every pin where release
# 1.3's top has it, so the ports go back to their rows of pins.tsv and each
# port buffer stands at its port, as release 1.3's script places it.
source [file join [file dirname [info script]] .. parser scan_stitch.tcl]
source [file join [file dirname [info script]] pins.tcl]

set block [ord::get_db_block]
set bottom [[$block getCoreArea] yMin]
foreach chain [concat {*}[dict values $scan_domains]] {
  foreach port [list scan_in\[$chain\] scan_out\[$chain\]] kind {scan_in scan_out} {
    set buffer [$block findInst ${kind}${chain}_buffer]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    $buffer setLocation [$box xCenter] $bottom
  }
}
global_connect
