name,figure,value
orf_part,bench_banks_ipc,0.562
orf_part,bench_cycles,9328
orf_part,bench_ipc,0.965
orf_part,bench_worst_latency,40
orf_part,cell_area_um2,6342.75
orf_part,core_area_um2,18787.6
orf_part,die_area_um2,19440
orf_part,excepted_endpoints,0
orf_part,exceptions,1
orf_part,hold_slack_ns,0.007537
orf_part,period_ns,0.909
orf_part,power_mw,44.9122
orf_part,setup_slack_ns,0.03339
orf_part,synth_cells,39581
orf_part,timed_endpoints,34427
orf_part,wire_length_um,318644
