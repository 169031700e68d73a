# Parse stage tile, release 2.1: the 1.55 GHz speed grade with its power
# recovered, laid out anew at 645 ps from release 1.3's sources, with the
# spare cells of release 1.2
include = "signoff/parse_stage_g155.limits.toml"
design = "build/g155/src/designs/parse_stage.json"
patience = 2

[vars]
flow = "build/parse_stage_g155_lp/flow/results/asap7/parse_stage/spares"
release13 = "build/parse_stage/flow/results/asap7/parse_stage/spares"

[files]
synth = "build/g155/parse_stage/synth/parse_stage.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# Outline and pins of release 1.3 (tile run 22), rebuilt from the committed
# files of release 1.3's layout
[frozen]
start = "$release13/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Release 1.3's die, 52.272 x 202.5 um
[[goal]]
figure = "die_area_um2"
min = 10585.0
max = 10585.2

[[mode]]
name = "func"
sdc = ["constraints/parse_stage_g155_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/parse_stage_shift.sdc"]

# Port budgets of the tile at 645 ps, derived again in the plan, section
# Speed grade: 75% of the period outside the stage inputs and 30% outside the
# stage outputs, with the hold minimums of release 1.3, which do not follow
# the period.
[[timing.port]]
name = ["in_valid", "in_window", "in_meta", "in_state", "in_offset", "in_pos", "in_done"]
modes = ["func"]
input_ns = [0.030, 0.48375]

[[timing.port]]
name = ["out_valid", "out_window", "out_meta", "out_state", "out_offset", "out_pos", "out_done"]
modes = ["func"]
output_ns = [-0.060, 0.1935]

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
