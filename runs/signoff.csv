name,figure,value
parse_stage,bench_stage_latency_cycles,5
parse_stage,bench_workload_cycles,18009
parse_stage,bench_workload_end_ns,17484
parse_stage,bench_workload_packets,18000
parse_stage,bench_workload_start_ns,5274
parse_stage,cell_area_um2,6902
parse_stage,core_area_um2,10039.4
parse_stage,die_area_um2,10585.1
parse_stage,excepted_endpoints,18480
parse_stage,exceptions,15
parse_stage,hold_slack_ns,0.006424
parse_stage,max_delays_ns,16.712
parse_stage,period_ns,0.678
parse_stage,setup_slack_ns,0.021992
parse_stage,synth_cells,32991
parse_stage,timed_endpoints,46814
parse_stage,wire_length_um,314117
