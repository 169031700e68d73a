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
# Each tile at its own workload run's power, until the tile's sign-off run supplies it
macro_mw.parse_stage = 28.2
# Feed points on the M9 straps under each 16 um bump pad, 50 um pitch, from the top grid step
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
