# Header parser top of the 1.55 GHz speed grade: input stage, aligner,
# counters, ring controller and eight parse stage tiles, with the core clock
# at 645 ps at SS and the splitter's share of each cycle at 65%, as in the
# 1.475 GHz grade.
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.port]]
name = ["win_*", "res_*"]
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 45

[[goal]]
figure = "bench_packets_per_cycle"
min = 1.0

[[goal]]
figure = "throughput_gpps"
value = "bench_packets_per_cycle / period_ns"
min = 1.550

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.98
max = 2.02
