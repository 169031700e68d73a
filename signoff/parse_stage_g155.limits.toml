# Parse stage tile of the 1.55 GHz speed grade: one of eight identical copies
# in the header parser, with the core clock at 645 ps at SS.
kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.645
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.020]

[[goal]]
figure = "bench_max_stage_latency_cycles"
max = 5
