# Tile constraints as the flow reads them: the speed grade's, with the core
# scan outputs bounded from the clock pin
source $::env(TILE_FUNC_SDC)

# Every tile's core scan outputs reach the top's scan ports, where the top
# asks more of them than the tile's budget, which counts from a register's
# clock. Release 2.0 met it only because nothing had slowed these paths. The
# flow holds each from the tile's clock pin to the port within release 2.0's
# delay (up to 334 ps in tile run 24's Liberty view at SS), the 20 ps of
# setup uncertainty counted.
set scan_arc $::env(TILE_SCAN_OUT_ARC)
set_output_delay -clock clk -max [expr {$core_period - 20 - $scan_arc}] $core_scan_out

# The last tile's valid, metadata and done outputs leave its east edge and run
# about 100 um down to the aligner in the top's south strip, 13 to 23 fF at
# sign-off (top run 49), where the constraints load every output with 4 fF.
# Driven for 4 fF, out_valid reached its first buffer with 119 ps of slew and
# missed the aligner by 11 ps. The flow loads them as the top does, so that
# their drivers are sized for the wire. Hold at these ports is then read
# with 4 fF once more in the power recovery (RECOVER_MIN_LOAD).
set_load $::env(TILE_AWAY_LOAD) [get_ports {out_valid out_meta* out_done}]
