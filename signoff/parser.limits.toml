# Header parser top: input stage, aligner, counters, ring controller and eight parse stage tiles.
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
period_ns = 0.678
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
input_ns = [0.0, 0.441]
output_ns = [0.0, 0.441]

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
min = 1.474

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.98
max = 2.02

# Outline at RTL freeze: 486.864 x 243.432 um from the tile row, channels and strips
[[goal]]
figure = "die_area_um2"
min = 117926
max = 119111
