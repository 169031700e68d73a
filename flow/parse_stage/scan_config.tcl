# Scan settings of the tile
# Eight core chains and the ring chain. A synchronizer flop carries its stage
# number in its name (u_sync.stage1, u_sync.stage2).
set scan_domains {clk {0 1 2 3 4 5 6 7} ring_clk {8}}
set scan_stage_pattern {\.stage(\d+)(?!\d)}
set scan_buffer BUFx4_ASAP7_75t_L
set scan_static_ports {scan_en test_mode}
