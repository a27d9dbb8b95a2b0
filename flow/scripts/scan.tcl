# Scan flop swap, before placement
source flow/lib/flow.tcl
source flow/lib/scan.tcl
open_stage pdn

swap_scan_flops $scan_enable
global_connect

report_stage scan
save_stage scan
