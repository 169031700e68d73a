name,figure,value
parse_stage,bench_stage_latency_cycles,5
parse_stage,bench_workload_cycles,18009
parse_stage,bench_workload_end_ns,17484
parse_stage,bench_workload_packets,18000
parse_stage,bench_workload_start_ns,5274
parse_stage,cell_area_um2,6875.72
parse_stage,core_area_um2,10039.4
parse_stage,die_area_um2,10585.1
parse_stage,excepted_endpoints,18480
parse_stage,exceptions,15
parse_stage,hold_slack_ns,0.008788
parse_stage,max_delays_ns,16.712
parse_stage,period_ns,0.678
parse_stage,power_mw,27.7181
parse_stage,setup_slack_ns,0.028296
parse_stage,synth_cells,32991
parse_stage,timed_endpoints,46814
parse_stage,wire_length_um,315810
parse_stage_g155,bench_stage_latency_cycles,5
parse_stage_g155,bench_workload_cycles,18009
parse_stage_g155,bench_workload_end_ns,16891
parse_stage_g155,bench_workload_packets,18000
parse_stage_g155,bench_workload_start_ns,5257
parse_stage_g155,cell_area_um2,7002.8
parse_stage_g155,core_area_um2,10039.4
parse_stage_g155,die_area_um2,10585.1
parse_stage_g155,excepted_endpoints,18480
parse_stage_g155,exceptions,15
parse_stage_g155,hold_slack_ns,0.00757
parse_stage_g155,max_delays_ns,16.58
parse_stage_g155,period_ns,0.645
parse_stage_g155,power_mw,29.6607
parse_stage_g155,setup_slack_ns,0.031088
parse_stage_g155,synth_cells,33209
parse_stage_g155,timed_endpoints,46814
parse_stage_g155,wire_length_um,320933
parse_stage_spares,bench_stage_latency_cycles,5
parse_stage_spares,bench_workload_cycles,18009
parse_stage_spares,bench_workload_end_ns,17484
parse_stage_spares,bench_workload_packets,18000
parse_stage_spares,bench_workload_start_ns,5274
parse_stage_spares,cell_area_um2,6929.61
parse_stage_spares,core_area_um2,10039.4
parse_stage_spares,die_area_um2,10585.1
parse_stage_spares,excepted_endpoints,18480
parse_stage_spares,exceptions,15
parse_stage_spares,hold_slack_ns,0.008786
parse_stage_spares,max_delays_ns,16.034
parse_stage_spares,period_ns,0.678
parse_stage_spares,power_mw,27.7202
parse_stage_spares,setup_slack_ns,0.030307
parse_stage_spares,synth_cells,32991
parse_stage_spares,timed_endpoints,46814
parse_stage_spares,wire_length_um,316112
parser,bench_cycles,16427
parser,bench_latency_cycles,43
parser,bench_packets_per_cycle,1
parser,bench_workload_end_ns,18711.1
parser,bench_workload_start_ns,7573.6
parser,cell_area_um2,2620.64
parser,core_area_um2,115696
parser,die_area_um2,118518
parser,die_aspect,2
parser,excepted_endpoints,1676
parser,exceptions,15
parser,hold_slack_ns,0.004009
parser,max_delays_ns,16.712
parser,period_ns,0.678
parser,power_mw,236.899
parser,setup_slack_ns,0.006885
parser,synth_cells,10570
parser,throughput_gpps,1.47493
parser,timed_endpoints,37308
parser,wire_length_um,246594
parser_eco,bench_cycles,16427
parser_eco,bench_latency_cycles,43
parser_eco,bench_packets_per_cycle,1
parser_eco,bench_workload_end_ns,18711.1
parser_eco,bench_workload_start_ns,7573.6
parser_eco,cell_area_um2,2635.76
parser_eco,core_area_um2,115696
parser_eco,die_area_um2,118518
parser_eco,die_aspect,2
parser_eco,excepted_endpoints,1676
parser_eco,exceptions,15
parser_eco,hold_slack_ns,0.004005
parser_eco,max_delays_ns,16.712
parser_eco,period_ns,0.678
parser_eco,power_mw,236.908
parser_eco,setup_slack_ns,0.006892
parser_eco,synth_cells,10510
parser_eco,throughput_gpps,1.47493
parser_eco,timed_endpoints,37308
parser_eco,wire_length_um,247581
parser_g155,bench_cycles,16427
parser_g155,bench_latency_cycles,43
parser_g155,bench_packets_per_cycle,1
parser_g155,bench_workload_end_ns,18185.2
parser_g155,bench_workload_start_ns,7573.38
parser_g155,cell_area_um2,2577.88
parser_g155,core_area_um2,115696
parser_g155,die_area_um2,118518
parser_g155,die_aspect,2
parser_g155,excepted_endpoints,1676
parser_g155,exceptions,15
parser_g155,hold_slack_ns,0.005499
parser_g155,max_delays_ns,16.58
parser_g155,period_ns,0.645
parser_g155,power_mw,252.731
parser_g155,setup_slack_ns,0.010285
parser_g155,synth_cells,10514
parser_g155,throughput_gpps,1.55039
parser_g155,timed_endpoints,37308
parser_g155,wire_length_um,245460
parser_metal,bench_cycles,16427
parser_metal,bench_latency_cycles,43
parser_metal,bench_packets_per_cycle,1
parser_metal,bench_workload_end_ns,18711.1
parser_metal,bench_workload_start_ns,7573.6
parser_metal,cell_area_um2,2659.03
parser_metal,core_area_um2,115696
parser_metal,die_area_um2,118518
parser_metal,die_aspect,2
parser_metal,excepted_endpoints,1676
parser_metal,exceptions,15
parser_metal,hold_slack_ns,0.004142
parser_metal,max_delays_ns,16.712
parser_metal,period_ns,0.678
parser_metal,power_mw,236.783
parser_metal,setup_slack_ns,0.0069
parser_metal,synth_cells,10520
parser_metal,throughput_gpps,1.47493
parser_metal,timed_endpoints,37308
parser_metal,wire_length_um,248100
parser_snapshot,bench_cycles,16427
parser_snapshot,bench_latency_cycles,43
parser_snapshot,bench_packets_per_cycle,1
parser_snapshot,bench_workload_end_ns,18711.1
parser_snapshot,bench_workload_start_ns,7573.6
parser_snapshot,cell_area_um2,2661.9
parser_snapshot,core_area_um2,115696
parser_snapshot,die_area_um2,118518
parser_snapshot,die_aspect,2
parser_snapshot,excepted_endpoints,1868
parser_snapshot,exceptions,15
parser_snapshot,hold_slack_ns,0.00411
parser_snapshot,max_delays_ns,16.034
parser_snapshot,period_ns,0.678
parser_snapshot,power_mw,236.787
parser_snapshot,setup_slack_ns,0.006963
parser_snapshot,synth_cells,10545
parser_snapshot,throughput_gpps,1.47493
parser_snapshot,timed_endpoints,37308
parser_snapshot,wire_length_um,250931
parser_spares,bench_cycles,16427
parser_spares,bench_latency_cycles,43
parser_spares,bench_packets_per_cycle,1
parser_spares,bench_workload_end_ns,18711.1
parser_spares,bench_workload_start_ns,7573.6
parser_spares,cell_area_um2,2659.03
parser_spares,core_area_um2,115696
parser_spares,die_area_um2,118518
parser_spares,die_aspect,2
parser_spares,excepted_endpoints,1676
parser_spares,exceptions,15
parser_spares,hold_slack_ns,0.004142
parser_spares,max_delays_ns,16.712
parser_spares,period_ns,0.678
parser_spares,power_mw,236.925
parser_spares,setup_slack_ns,0.0069
parser_spares,synth_cells,10510
parser_spares,throughput_gpps,1.47493
parser_spares,timed_endpoints,37308
parser_spares,wire_length_um,247668
