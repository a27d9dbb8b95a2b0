name,figure,value
elko_orf,bench_banks_ipc,0.559
elko_orf,bench_cycles,9328
elko_orf,bench_ipc,0.965
elko_orf,bench_worst_latency,37
elko_orf,cell_area_um2,3643.4
elko_orf,core_area_um2,21989.8
elko_orf,die_area_um2,106860
elko_orf,excepted_endpoints,14464
elko_orf,exceptions,15
elko_orf,hold_slack_ns,0.011556
elko_orf,max_delays_ns,5.909
elko_orf,period_ns,0.909
elko_orf,power_mw,203.826
elko_orf,setup_slack_ns,0.043847
elko_orf,synth_cells,17612
elko_orf,timed_endpoints,33212
elko_orf,wire_length_um,323960
orf_part,bench_banks_ipc,0.559
orf_part,bench_cycles,9328
orf_part,bench_ipc,0.965
orf_part,bench_worst_latency,37
orf_part,cell_area_um2,6464.71
orf_part,core_area_um2,18787.6
orf_part,die_area_um2,19440
orf_part,excepted_endpoints,0
orf_part,exceptions,1
orf_part,hold_slack_ns,0.014145
orf_part,period_ns,0.909
orf_part,power_mw,45.2401
orf_part,setup_slack_ns,0.061858
orf_part,synth_cells,39566
orf_part,timed_endpoints,34427
orf_part,wire_length_um,328691
