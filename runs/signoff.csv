name,figure,value
elko_orf,bench_banks_ipc,0.562
elko_orf,bench_cycles,9328
elko_orf,bench_ipc,0.965
elko_orf,bench_worst_latency,40
elko_orf,cell_area_um2,3459.28
elko_orf,core_area_um2,21989.8
elko_orf,die_area_um2,106860
elko_orf,excepted_endpoints,14474
elko_orf,exceptions,15
elko_orf,hold_slack_ns,0.008067
elko_orf,max_delays_ns,5.909
elko_orf,period_ns,0.909
elko_orf,power_mw,203.897
elko_orf,setup_slack_ns,0.014605
elko_orf,synth_cells,17512
elko_orf,timed_endpoints,33213
elko_orf,wire_length_um,323180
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
