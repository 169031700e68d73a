# Parse stage tile, release 1.2: spare cells on the routed tile of release 1.0
include = "signoff/parse_stage.limits.toml"
design = "build/spares/src/designs/parse_stage.json"
patience = 2

[vars]
flow = "build/parse_stage/flow/results/asap7/parse_stage/spares"
start = "build/parse_stage/flow/results/asap7/parse_stage/base"

[files]
synth = "build/parse_stage/synth/parse_stage.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# Spares
# Clusters of spare gates and flops with their tie cells, and fillers in the
# gaps that they left, all with the prefix spare. Nothing else changes.
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "netlist", "placement"]
except = ["spare*"]
reason = "spare*: the spare cells and their tie cells, placed in the gaps of the fill for later metal-only fixes, and the fillers around them"

# Targets of the spares
# The count is the plan's (section Spare cells), no start cell is removed,
# resized or moved, and setup and hold stay within 0.1 ps of release 1.1's
# sign-off figures for the tile.
[[goal]]
figure = "cells_added"
max = 392

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600

[[goal]]
figure = "setup_slack_ns"
min = 0.028196

[[goal]]
figure = "hold_slack_ns"
min = 0.008688

[[mode]]
name = "func"
sdc = ["constraints/parse_stage_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/parse_stage_shift.sdc"]

# Port budgets of the tile, derived in the plan, section Timing budgets
[[timing.port]]
name = ["in_valid", "in_window", "in_meta", "in_state", "in_offset", "in_pos", "in_done"]
modes = ["func"]
input_ns = [0.030, 0.5085]

[[timing.port]]
name = ["out_valid", "out_window", "out_meta", "out_state", "out_offset", "out_pos", "out_done"]
modes = ["func"]
output_ns = [-0.060, 0.2034]

[[timing.port]]
name = ["result_valid", "result", "result_miss"]
modes = ["func"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["ring_out_ctl", "ring_out_data"]
modes = ["func"]
output_ns = [-0.060, 1.8]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["in_valid", "in_window", "in_meta", "in_state", "in_offset", "in_pos", "in_done"]
modes = ["shift"]
input_ns = [0.030, 4.5]

[[timing.port]]
name = ["out_valid", "out_window", "out_meta", "out_state", "out_offset", "out_pos", "out_done", "ring_out_ctl", "ring_out_data"]
modes = ["shift"]
output_ns = [-0.060, 4.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout; the RTL ties scan_out low"

# Resets and crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in both clock domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_node.request_toggle", "u_ring_node.u_node.ack_toggle"]
reason = "toggle request into the core domain and toggle acknowledge back, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.commit_valid", "u_ring_node.commit_index", "u_ring_node.staging_word*", "u_ring_node.u_node.held_write", "u_ring_node.u_node.held_address"]
reason = "held in the ring domain from the request until the acknowledge; the core reads them only in the cycle after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_node.core_read_capture"]
reason = "read data held in the core domain from before the acknowledge toggles; the ring side loads it after the synchronized acknowledge"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
