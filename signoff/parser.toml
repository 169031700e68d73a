# Header parser top
include = "signoff/parser.limits.toml"
design = "design.json"
patience = 3

[vars]
flow = "build/parser/flow/results/asap7/parser/base"
layout = "6_final"
tile = "build/parse_stage/flow/results/asap7/parse_stage/base"

[files]
synth = "build/parser/synth/parser.v"
def = "$flow/$layout.def"
gds = "$flow/6_final.gds"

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
workload = "test=workload +seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
