# Header parser top, release 1.4: the counter snapshot's mend as an ECO on the
# routed top of release 1.3
include = "signoff/parser.limits.toml"
design = "build/snapshot/src/design.json"
patience = 3

[vars]
flow = "build/parser/flow/results/asap7/parser/snapshot"
start = "build/parser/flow/results/asap7/parser/metal"
tile = "build/parse_stage/flow/results/asap7/parse_stage/spares"

[files]
synth = "build/snapshot/synth/parser.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# ECO
# The patch's own cells and fillers carry the prefix snapshot. The rest of the
# except list names what the patch rewired or removed.
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "netlist", "placement"]
except = [
  "snapshot*",
  "u_counters.g_counter[*].u_snapshot_gate.u_icg",
  "u_counters.g_counter[*].snapshot[*]$_SDFF_PP0_",
  "u_counters.g_counter[*].u_snapshot_gate._02_",
  "rebuffer1943",
  "u_counters._1512_", "u_counters._1514_", "u_counters._1516_", "u_counters._1518_",
  "u_counters._1520_", "u_counters._1522_", "u_counters._1524_", "u_counters._1525_",
  "u_counters._1526_", "u_counters._1528_", "u_counters._1530_", "u_counters._1532_",
  "u_counters._1534_", "u_counters._1535_", "u_counters._1537_", "u_counters._1539_",
  "u_counters._1675_", "u_counters._1677_", "u_counters._1680_", "u_counters._1682_",
  "u_counters._1688_", "u_counters._1690_", "u_counters._1694_", "u_counters._1698_",
  "u_counters._1839_", "u_counters._1841_", "u_counters._1843_", "u_counters._1844_",
  "u_counters._1845_", "u_counters._1847_", "u_counters._1849_", "u_counters._1851_",
  "u_counters._1853_", "u_counters._1854_", "u_counters._1856_", "u_counters._1858_",
  "u_counters._1859_", "u_counters._1861_", "u_counters._1863_", "u_counters._1999_",
  "u_counters._2001_", "u_counters._2003_", "u_counters._2004_", "u_counters._2005_",
  "u_counters._2007_", "u_counters._2009_", "u_counters._2011_", "u_counters._2012_",
  "u_counters._2014_", "u_counters._2015_", "u_counters._2017_", "u_counters._2018_",
  "u_counters._2020_", "u_counters._2021_", "u_counters._2161_", "u_counters._2163_",
  "u_counters._2165_", "u_counters._2167_", "u_counters._2169_", "u_counters._2171_",
  "u_counters._2173_", "u_counters._2174_", "u_counters._2175_", "u_counters._2177_",
  "u_counters._2179_", "u_counters._2181_", "u_counters._2183_", "u_counters._2185_",
  "u_counters._2186_", "u_counters._2187_", "u_counters._2338_", "u_counters._2340_",
  "u_counters._2342_", "u_counters._2343_", "u_counters._2344_", "u_counters._2346_",
  "u_counters._2348_", "u_counters._2350_", "u_counters._2352_", "u_counters._2353_",
  "u_counters._2355_", "u_counters._2357_", "u_counters._2358_", "u_counters._2359_",
  "u_counters._2360_", "u_counters._2361_",
]
reason = "snapshot*: the new cones of the six snapshot gates' enables and of the snapshot registers' inputs, copied from the resynthesized RTL, the buffer that takes 18 of their loads off the ring reset's select gate, and fillers in the gaps that they left; u_snapshot_gate.u_icg and snapshot[*]: each snapshot gate's enable and each snapshot register's input now come from the new cones; u_snapshot_gate._02_, rebuffer1943 and the u_counters gates: the old enable gates, the old input gates of the snapshot registers and a repair buffer on their reset net, which drive nothing after that"

# Targets of the ECO
# The patch stays small, moves no start cell, and leaves the top's worst
# setup and hold no thinner than release 1.3's +6.8 ps and +4.042 ps.
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600

[[goal]]
figure = "setup_slack_ns"
min = 0.0068

[[goal]]
figure = "hold_slack_ns"
min = 0.004042

[[mode]]
name = "func"
sdc = ["constraints/parser_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/parser_shift.sdc"]

[[macro]]
name = "parse_stage"
lef = "$tile/parse_stage.lef"
gds = "$tile/6_final.gds"
lib = { slow = "$tile/parse_stage_slow.lib", typical = "$tile/parse_stage_typ.lib", fast = "$tile/parse_stage_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout; the RTL ties the top's scan_out low and passes the tiles' chains through"

# Resets and crossings
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["g_stage[*].u_stage.rst_n", "g_stage[*].u_stage.ring_rst_n", "u_last_stage.rst_n", "u_last_stage.ring_rst_n"]
modes = ["func"]
reason = "each tile synchronizes both resets in both of its clock domains, which the tile's own crossings check judges"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in both clock domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node.request_toggle", "u_ring.u_node.ack_toggle"]
reason = "toggle request into the core domain and toggle acknowledge back, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_value", "u_ring.u_node.held_write", "u_ring.u_node.held_address"]
reason = "held in the ring domain from the request until the acknowledge; the core reads them only in the cycle after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.core_read_capture"]
reason = "read data held in the core domain from before the acknowledge toggles; the ring side loads it after the synchronized acknowledge"

[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# begin feed points
# Generated by scripts/feed_points.py from the bump pitch and pad size of
# flow/parser/config.mk and the supply grid of the top's floorplan. Regenerate
# the block with `make feed-points` rather than editing it.
# Feed points on the M9 straps under each 16 um bump pad, 50 um pitch
sources.VDD = [
  ["M9", 22.432, 15.716],
  ["M9", 22.432, 19.716],
  ["M9", 22.432, 23.716],
  ["M9", 22.432, 27.716],
  ["M9", 16.432, 15.716],
  ["M9", 16.432, 19.716],
  ["M9", 16.432, 23.716],
  ["M9", 16.432, 27.716],
  ["M9", 10.432, 15.716],
  ["M9", 10.432, 19.716],
  ["M9", 10.432, 23.716],
  ["M9", 10.432, 27.716],
  ["M9", 124.432, 15.716],
  ["M9", 124.432, 19.716],
  ["M9", 124.432, 23.716],
  ["M9", 124.432, 27.716],
  ["M9", 118.432, 15.716],
  ["M9", 118.432, 19.716],
  ["M9", 118.432, 23.716],
  ["M9", 118.432, 27.716],
  ["M9", 112.432, 15.716],
  ["M9", 112.432, 19.716],
  ["M9", 112.432, 23.716],
  ["M9", 112.432, 27.716],
  ["M9", 226.432, 15.716],
  ["M9", 226.432, 19.716],
  ["M9", 226.432, 23.716],
  ["M9", 226.432, 27.716],
  ["M9", 220.432, 15.716],
  ["M9", 220.432, 19.716],
  ["M9", 220.432, 23.716],
  ["M9", 220.432, 27.716],
  ["M9", 214.432, 15.716],
  ["M9", 214.432, 19.716],
  ["M9", 214.432, 23.716],
  ["M9", 214.432, 27.716],
  ["M9", 322.432, 15.716],
  ["M9", 322.432, 19.716],
  ["M9", 322.432, 23.716],
  ["M9", 322.432, 27.716],
  ["M9", 316.432, 15.716],
  ["M9", 316.432, 19.716],
  ["M9", 316.432, 23.716],
  ["M9", 316.432, 27.716],
  ["M9", 310.432, 15.716],
  ["M9", 310.432, 19.716],
  ["M9", 310.432, 23.716],
  ["M9", 310.432, 27.716],
  ["M9", 424.432, 15.716],
  ["M9", 424.432, 19.716],
  ["M9", 424.432, 23.716],
  ["M9", 424.432, 27.716],
  ["M9", 418.432, 15.716],
  ["M9", 418.432, 19.716],
  ["M9", 418.432, 23.716],
  ["M9", 418.432, 27.716],
  ["M9", 412.432, 15.716],
  ["M9", 412.432, 19.716],
  ["M9", 412.432, 23.716],
  ["M9", 412.432, 27.716],
  ["M9", 76.432, 65.716],
  ["M9", 76.432, 69.716],
  ["M9", 76.432, 73.716],
  ["M9", 76.432, 77.716],
  ["M9", 70.432, 65.716],
  ["M9", 70.432, 69.716],
  ["M9", 70.432, 73.716],
  ["M9", 70.432, 77.716],
  ["M9", 64.432, 65.716],
  ["M9", 64.432, 69.716],
  ["M9", 64.432, 73.716],
  ["M9", 64.432, 77.716],
  ["M9", 172.432, 65.716],
  ["M9", 172.432, 69.716],
  ["M9", 172.432, 73.716],
  ["M9", 172.432, 77.716],
  ["M9", 166.432, 65.716],
  ["M9", 166.432, 69.716],
  ["M9", 166.432, 73.716],
  ["M9", 166.432, 77.716],
  ["M9", 160.432, 65.716],
  ["M9", 160.432, 69.716],
  ["M9", 160.432, 73.716],
  ["M9", 160.432, 77.716],
  ["M9", 274.432, 65.716],
  ["M9", 274.432, 69.716],
  ["M9", 274.432, 73.716],
  ["M9", 274.432, 77.716],
  ["M9", 268.432, 65.716],
  ["M9", 268.432, 69.716],
  ["M9", 268.432, 73.716],
  ["M9", 268.432, 77.716],
  ["M9", 262.432, 65.716],
  ["M9", 262.432, 69.716],
  ["M9", 262.432, 73.716],
  ["M9", 262.432, 77.716],
  ["M9", 376.432, 65.716],
  ["M9", 376.432, 69.716],
  ["M9", 376.432, 73.716],
  ["M9", 376.432, 77.716],
  ["M9", 370.432, 65.716],
  ["M9", 370.432, 69.716],
  ["M9", 370.432, 73.716],
  ["M9", 370.432, 77.716],
  ["M9", 364.432, 65.716],
  ["M9", 364.432, 69.716],
  ["M9", 364.432, 73.716],
  ["M9", 364.432, 77.716],
  ["M9", 472.432, 65.716],
  ["M9", 472.432, 69.716],
  ["M9", 472.432, 73.716],
  ["M9", 472.432, 77.716],
  ["M9", 466.432, 65.716],
  ["M9", 466.432, 69.716],
  ["M9", 466.432, 73.716],
  ["M9", 466.432, 77.716],
  ["M9", 460.432, 65.716],
  ["M9", 460.432, 69.716],
  ["M9", 460.432, 73.716],
  ["M9", 460.432, 77.716],
  ["M9", 22.432, 115.716],
  ["M9", 22.432, 119.716],
  ["M9", 22.432, 123.716],
  ["M9", 22.432, 127.716],
  ["M9", 16.432, 115.716],
  ["M9", 16.432, 119.716],
  ["M9", 16.432, 123.716],
  ["M9", 16.432, 127.716],
  ["M9", 10.432, 115.716],
  ["M9", 10.432, 119.716],
  ["M9", 10.432, 123.716],
  ["M9", 10.432, 127.716],
  ["M9", 124.432, 115.716],
  ["M9", 124.432, 119.716],
  ["M9", 124.432, 123.716],
  ["M9", 124.432, 127.716],
  ["M9", 118.432, 115.716],
  ["M9", 118.432, 119.716],
  ["M9", 118.432, 123.716],
  ["M9", 118.432, 127.716],
  ["M9", 112.432, 115.716],
  ["M9", 112.432, 119.716],
  ["M9", 112.432, 123.716],
  ["M9", 112.432, 127.716],
  ["M9", 226.432, 115.716],
  ["M9", 226.432, 119.716],
  ["M9", 226.432, 123.716],
  ["M9", 226.432, 127.716],
  ["M9", 220.432, 115.716],
  ["M9", 220.432, 119.716],
  ["M9", 220.432, 123.716],
  ["M9", 220.432, 127.716],
  ["M9", 214.432, 115.716],
  ["M9", 214.432, 119.716],
  ["M9", 214.432, 123.716],
  ["M9", 214.432, 127.716],
  ["M9", 322.432, 115.716],
  ["M9", 322.432, 119.716],
  ["M9", 322.432, 123.716],
  ["M9", 322.432, 127.716],
  ["M9", 316.432, 115.716],
  ["M9", 316.432, 119.716],
  ["M9", 316.432, 123.716],
  ["M9", 316.432, 127.716],
  ["M9", 310.432, 115.716],
  ["M9", 310.432, 119.716],
  ["M9", 310.432, 123.716],
  ["M9", 310.432, 127.716],
  ["M9", 424.432, 115.716],
  ["M9", 424.432, 119.716],
  ["M9", 424.432, 123.716],
  ["M9", 424.432, 127.716],
  ["M9", 418.432, 115.716],
  ["M9", 418.432, 119.716],
  ["M9", 418.432, 123.716],
  ["M9", 418.432, 127.716],
  ["M9", 412.432, 115.716],
  ["M9", 412.432, 119.716],
  ["M9", 412.432, 123.716],
  ["M9", 412.432, 127.716],
  ["M9", 76.432, 165.716],
  ["M9", 76.432, 169.716],
  ["M9", 76.432, 173.716],
  ["M9", 76.432, 177.716],
  ["M9", 70.432, 165.716],
  ["M9", 70.432, 169.716],
  ["M9", 70.432, 173.716],
  ["M9", 70.432, 177.716],
  ["M9", 64.432, 165.716],
  ["M9", 64.432, 169.716],
  ["M9", 64.432, 173.716],
  ["M9", 64.432, 177.716],
  ["M9", 172.432, 165.716],
  ["M9", 172.432, 169.716],
  ["M9", 172.432, 173.716],
  ["M9", 172.432, 177.716],
  ["M9", 166.432, 165.716],
  ["M9", 166.432, 169.716],
  ["M9", 166.432, 173.716],
  ["M9", 166.432, 177.716],
  ["M9", 160.432, 165.716],
  ["M9", 160.432, 169.716],
  ["M9", 160.432, 173.716],
  ["M9", 160.432, 177.716],
  ["M9", 274.432, 165.716],
  ["M9", 274.432, 169.716],
  ["M9", 274.432, 173.716],
  ["M9", 274.432, 177.716],
  ["M9", 268.432, 165.716],
  ["M9", 268.432, 169.716],
  ["M9", 268.432, 173.716],
  ["M9", 268.432, 177.716],
  ["M9", 262.432, 165.716],
  ["M9", 262.432, 169.716],
  ["M9", 262.432, 173.716],
  ["M9", 262.432, 177.716],
  ["M9", 376.432, 165.716],
  ["M9", 376.432, 169.716],
  ["M9", 376.432, 173.716],
  ["M9", 376.432, 177.716],
  ["M9", 370.432, 165.716],
  ["M9", 370.432, 169.716],
  ["M9", 370.432, 173.716],
  ["M9", 370.432, 177.716],
  ["M9", 364.432, 165.716],
  ["M9", 364.432, 169.716],
  ["M9", 364.432, 173.716],
  ["M9", 364.432, 177.716],
  ["M9", 472.432, 165.716],
  ["M9", 472.432, 169.716],
  ["M9", 472.432, 173.716],
  ["M9", 472.432, 177.716],
  ["M9", 466.432, 165.716],
  ["M9", 466.432, 169.716],
  ["M9", 466.432, 173.716],
  ["M9", 466.432, 177.716],
  ["M9", 460.432, 165.716],
  ["M9", 460.432, 169.716],
  ["M9", 460.432, 173.716],
  ["M9", 460.432, 177.716],
  ["M9", 22.432, 215.716],
  ["M9", 22.432, 219.716],
  ["M9", 22.432, 223.716],
  ["M9", 22.432, 227.716],
  ["M9", 16.432, 215.716],
  ["M9", 16.432, 219.716],
  ["M9", 16.432, 223.716],
  ["M9", 16.432, 227.716],
  ["M9", 10.432, 215.716],
  ["M9", 10.432, 219.716],
  ["M9", 10.432, 223.716],
  ["M9", 10.432, 227.716],
  ["M9", 124.432, 215.716],
  ["M9", 124.432, 219.716],
  ["M9", 124.432, 223.716],
  ["M9", 124.432, 227.716],
  ["M9", 118.432, 215.716],
  ["M9", 118.432, 219.716],
  ["M9", 118.432, 223.716],
  ["M9", 118.432, 227.716],
  ["M9", 112.432, 215.716],
  ["M9", 112.432, 219.716],
  ["M9", 112.432, 223.716],
  ["M9", 112.432, 227.716],
  ["M9", 226.432, 215.716],
  ["M9", 226.432, 219.716],
  ["M9", 226.432, 223.716],
  ["M9", 226.432, 227.716],
  ["M9", 220.432, 215.716],
  ["M9", 220.432, 219.716],
  ["M9", 220.432, 223.716],
  ["M9", 220.432, 227.716],
  ["M9", 214.432, 215.716],
  ["M9", 214.432, 219.716],
  ["M9", 214.432, 223.716],
  ["M9", 214.432, 227.716],
  ["M9", 322.432, 215.716],
  ["M9", 322.432, 219.716],
  ["M9", 322.432, 223.716],
  ["M9", 322.432, 227.716],
  ["M9", 316.432, 215.716],
  ["M9", 316.432, 219.716],
  ["M9", 316.432, 223.716],
  ["M9", 316.432, 227.716],
  ["M9", 310.432, 215.716],
  ["M9", 310.432, 219.716],
  ["M9", 310.432, 223.716],
  ["M9", 310.432, 227.716],
  ["M9", 424.432, 215.716],
  ["M9", 424.432, 219.716],
  ["M9", 424.432, 223.716],
  ["M9", 424.432, 227.716],
  ["M9", 418.432, 215.716],
  ["M9", 418.432, 219.716],
  ["M9", 418.432, 223.716],
  ["M9", 418.432, 227.716],
  ["M9", 412.432, 215.716],
  ["M9", 412.432, 219.716],
  ["M9", 412.432, 223.716],
  ["M9", 412.432, 227.716],
]
sources.VSS = [
  ["M9", 73.432, 15.716],
  ["M9", 73.432, 19.716],
  ["M9", 73.432, 23.716],
  ["M9", 73.432, 27.716],
  ["M9", 67.432, 15.716],
  ["M9", 67.432, 19.716],
  ["M9", 67.432, 23.716],
  ["M9", 67.432, 27.716],
  ["M9", 61.432, 15.716],
  ["M9", 61.432, 19.716],
  ["M9", 61.432, 23.716],
  ["M9", 61.432, 27.716],
  ["M9", 175.432, 15.716],
  ["M9", 175.432, 19.716],
  ["M9", 175.432, 23.716],
  ["M9", 175.432, 27.716],
  ["M9", 169.432, 15.716],
  ["M9", 169.432, 19.716],
  ["M9", 169.432, 23.716],
  ["M9", 169.432, 27.716],
  ["M9", 163.432, 15.716],
  ["M9", 163.432, 19.716],
  ["M9", 163.432, 23.716],
  ["M9", 163.432, 27.716],
  ["M9", 271.432, 15.716],
  ["M9", 271.432, 19.716],
  ["M9", 271.432, 23.716],
  ["M9", 271.432, 27.716],
  ["M9", 265.432, 15.716],
  ["M9", 265.432, 19.716],
  ["M9", 265.432, 23.716],
  ["M9", 265.432, 27.716],
  ["M9", 373.432, 15.716],
  ["M9", 373.432, 19.716],
  ["M9", 373.432, 23.716],
  ["M9", 373.432, 27.716],
  ["M9", 367.432, 15.716],
  ["M9", 367.432, 19.716],
  ["M9", 367.432, 23.716],
  ["M9", 367.432, 27.716],
  ["M9", 361.432, 15.716],
  ["M9", 361.432, 19.716],
  ["M9", 361.432, 23.716],
  ["M9", 361.432, 27.716],
  ["M9", 475.432, 15.716],
  ["M9", 475.432, 19.716],
  ["M9", 475.432, 23.716],
  ["M9", 475.432, 27.716],
  ["M9", 469.432, 15.716],
  ["M9", 469.432, 19.716],
  ["M9", 469.432, 23.716],
  ["M9", 469.432, 27.716],
  ["M9", 463.432, 15.716],
  ["M9", 463.432, 19.716],
  ["M9", 463.432, 23.716],
  ["M9", 463.432, 27.716],
  ["M9", 25.432, 65.716],
  ["M9", 25.432, 69.716],
  ["M9", 25.432, 73.716],
  ["M9", 25.432, 77.716],
  ["M9", 19.432, 65.716],
  ["M9", 19.432, 69.716],
  ["M9", 19.432, 73.716],
  ["M9", 19.432, 77.716],
  ["M9", 13.432, 65.716],
  ["M9", 13.432, 69.716],
  ["M9", 13.432, 73.716],
  ["M9", 13.432, 77.716],
  ["M9", 121.432, 65.716],
  ["M9", 121.432, 69.716],
  ["M9", 121.432, 73.716],
  ["M9", 121.432, 77.716],
  ["M9", 115.432, 65.716],
  ["M9", 115.432, 69.716],
  ["M9", 115.432, 73.716],
  ["M9", 115.432, 77.716],
  ["M9", 223.432, 65.716],
  ["M9", 223.432, 69.716],
  ["M9", 223.432, 73.716],
  ["M9", 223.432, 77.716],
  ["M9", 217.432, 65.716],
  ["M9", 217.432, 69.716],
  ["M9", 217.432, 73.716],
  ["M9", 217.432, 77.716],
  ["M9", 211.432, 65.716],
  ["M9", 211.432, 69.716],
  ["M9", 211.432, 73.716],
  ["M9", 211.432, 77.716],
  ["M9", 325.432, 65.716],
  ["M9", 325.432, 69.716],
  ["M9", 325.432, 73.716],
  ["M9", 325.432, 77.716],
  ["M9", 319.432, 65.716],
  ["M9", 319.432, 69.716],
  ["M9", 319.432, 73.716],
  ["M9", 319.432, 77.716],
  ["M9", 313.432, 65.716],
  ["M9", 313.432, 69.716],
  ["M9", 313.432, 73.716],
  ["M9", 313.432, 77.716],
  ["M9", 421.432, 65.716],
  ["M9", 421.432, 69.716],
  ["M9", 421.432, 73.716],
  ["M9", 421.432, 77.716],
  ["M9", 415.432, 65.716],
  ["M9", 415.432, 69.716],
  ["M9", 415.432, 73.716],
  ["M9", 415.432, 77.716],
  ["M9", 73.432, 115.716],
  ["M9", 73.432, 119.716],
  ["M9", 73.432, 123.716],
  ["M9", 73.432, 127.716],
  ["M9", 67.432, 115.716],
  ["M9", 67.432, 119.716],
  ["M9", 67.432, 123.716],
  ["M9", 67.432, 127.716],
  ["M9", 61.432, 115.716],
  ["M9", 61.432, 119.716],
  ["M9", 61.432, 123.716],
  ["M9", 61.432, 127.716],
  ["M9", 175.432, 115.716],
  ["M9", 175.432, 119.716],
  ["M9", 175.432, 123.716],
  ["M9", 175.432, 127.716],
  ["M9", 169.432, 115.716],
  ["M9", 169.432, 119.716],
  ["M9", 169.432, 123.716],
  ["M9", 169.432, 127.716],
  ["M9", 163.432, 115.716],
  ["M9", 163.432, 119.716],
  ["M9", 163.432, 123.716],
  ["M9", 163.432, 127.716],
  ["M9", 271.432, 115.716],
  ["M9", 271.432, 119.716],
  ["M9", 271.432, 123.716],
  ["M9", 271.432, 127.716],
  ["M9", 265.432, 115.716],
  ["M9", 265.432, 119.716],
  ["M9", 265.432, 123.716],
  ["M9", 265.432, 127.716],
  ["M9", 373.432, 115.716],
  ["M9", 373.432, 119.716],
  ["M9", 373.432, 123.716],
  ["M9", 373.432, 127.716],
  ["M9", 367.432, 115.716],
  ["M9", 367.432, 119.716],
  ["M9", 367.432, 123.716],
  ["M9", 367.432, 127.716],
  ["M9", 361.432, 115.716],
  ["M9", 361.432, 119.716],
  ["M9", 361.432, 123.716],
  ["M9", 361.432, 127.716],
  ["M9", 475.432, 115.716],
  ["M9", 475.432, 119.716],
  ["M9", 475.432, 123.716],
  ["M9", 475.432, 127.716],
  ["M9", 469.432, 115.716],
  ["M9", 469.432, 119.716],
  ["M9", 469.432, 123.716],
  ["M9", 469.432, 127.716],
  ["M9", 463.432, 115.716],
  ["M9", 463.432, 119.716],
  ["M9", 463.432, 123.716],
  ["M9", 463.432, 127.716],
  ["M9", 25.432, 165.716],
  ["M9", 25.432, 169.716],
  ["M9", 25.432, 173.716],
  ["M9", 25.432, 177.716],
  ["M9", 19.432, 165.716],
  ["M9", 19.432, 169.716],
  ["M9", 19.432, 173.716],
  ["M9", 19.432, 177.716],
  ["M9", 13.432, 165.716],
  ["M9", 13.432, 169.716],
  ["M9", 13.432, 173.716],
  ["M9", 13.432, 177.716],
  ["M9", 121.432, 165.716],
  ["M9", 121.432, 169.716],
  ["M9", 121.432, 173.716],
  ["M9", 121.432, 177.716],
  ["M9", 115.432, 165.716],
  ["M9", 115.432, 169.716],
  ["M9", 115.432, 173.716],
  ["M9", 115.432, 177.716],
  ["M9", 223.432, 165.716],
  ["M9", 223.432, 169.716],
  ["M9", 223.432, 173.716],
  ["M9", 223.432, 177.716],
  ["M9", 217.432, 165.716],
  ["M9", 217.432, 169.716],
  ["M9", 217.432, 173.716],
  ["M9", 217.432, 177.716],
  ["M9", 211.432, 165.716],
  ["M9", 211.432, 169.716],
  ["M9", 211.432, 173.716],
  ["M9", 211.432, 177.716],
  ["M9", 325.432, 165.716],
  ["M9", 325.432, 169.716],
  ["M9", 325.432, 173.716],
  ["M9", 325.432, 177.716],
  ["M9", 319.432, 165.716],
  ["M9", 319.432, 169.716],
  ["M9", 319.432, 173.716],
  ["M9", 319.432, 177.716],
  ["M9", 313.432, 165.716],
  ["M9", 313.432, 169.716],
  ["M9", 313.432, 173.716],
  ["M9", 313.432, 177.716],
  ["M9", 421.432, 165.716],
  ["M9", 421.432, 169.716],
  ["M9", 421.432, 173.716],
  ["M9", 421.432, 177.716],
  ["M9", 415.432, 165.716],
  ["M9", 415.432, 169.716],
  ["M9", 415.432, 173.716],
  ["M9", 415.432, 177.716],
  ["M9", 73.432, 215.716],
  ["M9", 73.432, 219.716],
  ["M9", 73.432, 223.716],
  ["M9", 73.432, 227.716],
  ["M9", 67.432, 215.716],
  ["M9", 67.432, 219.716],
  ["M9", 67.432, 223.716],
  ["M9", 67.432, 227.716],
  ["M9", 61.432, 215.716],
  ["M9", 61.432, 219.716],
  ["M9", 61.432, 223.716],
  ["M9", 61.432, 227.716],
  ["M9", 175.432, 215.716],
  ["M9", 175.432, 219.716],
  ["M9", 175.432, 223.716],
  ["M9", 175.432, 227.716],
  ["M9", 169.432, 215.716],
  ["M9", 169.432, 219.716],
  ["M9", 169.432, 223.716],
  ["M9", 169.432, 227.716],
  ["M9", 163.432, 215.716],
  ["M9", 163.432, 219.716],
  ["M9", 163.432, 223.716],
  ["M9", 163.432, 227.716],
  ["M9", 271.432, 215.716],
  ["M9", 271.432, 219.716],
  ["M9", 271.432, 223.716],
  ["M9", 271.432, 227.716],
  ["M9", 265.432, 215.716],
  ["M9", 265.432, 219.716],
  ["M9", 265.432, 223.716],
  ["M9", 265.432, 227.716],
  ["M9", 373.432, 215.716],
  ["M9", 373.432, 219.716],
  ["M9", 373.432, 223.716],
  ["M9", 373.432, 227.716],
  ["M9", 367.432, 215.716],
  ["M9", 367.432, 219.716],
  ["M9", 367.432, 223.716],
  ["M9", 367.432, 227.716],
  ["M9", 361.432, 215.716],
  ["M9", 361.432, 219.716],
  ["M9", 361.432, 223.716],
  ["M9", 361.432, 227.716],
  ["M9", 475.432, 215.716],
  ["M9", 475.432, 219.716],
  ["M9", 475.432, 223.716],
  ["M9", 475.432, 227.716],
  ["M9", 469.432, 215.716],
  ["M9", 469.432, 219.716],
  ["M9", 469.432, 223.716],
  ["M9", 469.432, 227.716],
  ["M9", 463.432, 215.716],
  ["M9", 463.432, 219.716],
  ["M9", 463.432, 223.716],
  ["M9", 463.432, 227.716],
]
# end feed points
