name,figure,value
elko_orf,bench_banks_ipc,0.586
elko_orf,bench_cycles,9438
elko_orf,bench_ipc,0.954
elko_orf,bench_worst_latency,33
elko_orf,cell_area_um2,3659.26
elko_orf,core_area_um2,21989.8
elko_orf,die_area_um2,106860
elko_orf,excepted_endpoints,14486
elko_orf,exceptions,15
elko_orf,hold_slack_ns,0.011916
elko_orf,max_delays_ns,5.909
elko_orf,period_ns,0.909
elko_orf,power_mw,207.767
elko_orf,setup_slack_ns,0.027873
elko_orf,synth_cells,17463
elko_orf,timed_endpoints,33235
elko_orf,wire_length_um,335127
orf_part,bench_banks_ipc,0.586
orf_part,bench_cycles,9438
orf_part,bench_ipc,0.954
orf_part,bench_worst_latency,33
orf_part,cell_area_um2,6912.26
orf_part,core_area_um2,18787.6
orf_part,die_area_um2,19440
orf_part,excepted_endpoints,0
orf_part,exceptions,1
orf_part,hold_slack_ns,0.014127
orf_part,period_ns,0.909
orf_part,power_mw,45.7538
orf_part,setup_slack_ns,0.065364
orf_part,synth_cells,41556
orf_part,timed_endpoints,35827
orf_part,wire_length_um,343971
