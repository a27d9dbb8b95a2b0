name,figure,value
elko_orf,bench_banks_ipc,0.586
elko_orf,bench_cycles,9438
elko_orf,bench_ipc,0.954
elko_orf,bench_worst_latency,33
elko_orf,cell_area_um2,5381.94
elko_orf,core_area_um2,21989.8
elko_orf,die_area_um2,106860
elko_orf,excepted_endpoints,17951
elko_orf,exceptions,15
elko_orf,hold_slack_ns,0.009502
elko_orf,max_delays_ns,15.909
elko_orf,period_ns,0.909
elko_orf,power_mw,185.301
elko_orf,setup_slack_ns,0.024942
elko_orf,synth_cells,22407
elko_orf,timed_endpoints,49653
elko_orf,wire_length_um,409609
elko_orf,workload_power_mw,97.9012
elko_orf_g7,bench_banks_ipc,0.586
elko_orf_g7,bench_cycles,9438
elko_orf_g7,bench_ipc,0.954
elko_orf_g7,bench_worst_latency,33
elko_orf_g7,cell_area_um2,4082.5
elko_orf_g7,core_area_um2,21989.8
elko_orf_g7,die_area_um2,106860
elko_orf_g7,excepted_endpoints,14729
elko_orf_g7,exceptions,15
elko_orf_g7,hold_slack_ns,0.011304
elko_orf_g7,max_delays_ns,15.909
elko_orf_g7,period_ns,0.909
elko_orf_g7,power_mw,180.886
elko_orf_g7,setup_slack_ns,0.023966
elko_orf_g7,synth_cells,15986
elko_orf_g7,timed_endpoints,38483
elko_orf_g7,wire_length_um,344559
elko_orf_g7,workload_power_mw,93.4856
orf_part,bench_banks_ipc,0.586
orf_part,bench_cycles,9438
orf_part,bench_ipc,0.954
orf_part,bench_worst_latency,33
orf_part,cell_area_um2,6561.48
orf_part,core_area_um2,18787.6
orf_part,die_area_um2,19440
orf_part,excepted_endpoints,0
orf_part,exceptions,0
orf_part,hold_slack_ns,0.013286
orf_part,period_ns,0.909
orf_part,power_mw,39.3318
orf_part,setup_slack_ns,0.057602
orf_part,synth_cells,34356
orf_part,timed_endpoints,47108
orf_part,wire_length_um,318653
orf_part,workload_power_mw,20.1318
orf_part_g7,bench_banks_ipc,0.586
orf_part_g7,bench_cycles,9438
orf_part_g7,bench_ipc,0.954
orf_part_g7,bench_worst_latency,33
orf_part_g7,cell_area_um2,6501.95
orf_part_g7,core_area_um2,18787.6
orf_part_g7,die_area_um2,19440
orf_part_g7,excepted_endpoints,0
orf_part_g7,exceptions,0
orf_part_g7,hold_slack_ns,0.014177
orf_part_g7,period_ns,0.909
orf_part_g7,power_mw,39.8943
orf_part_g7,setup_slack_ns,0.047293
orf_part_g7,synth_cells,35230
orf_part_g7,timed_endpoints,46820
orf_part_g7,wire_length_um,305958
orf_part_g7,workload_power_mw,20.6943
