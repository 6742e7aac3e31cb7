name,figure,value
ifu_slice,bench_cycles,6687
ifu_slice,bench_issue_rate_pct,99.96
ifu_slice,bench_successor_gap_cycles,1
ifu_slice,cell_area_um2,3037.41
ifu_slice,core_area_um2,8567.79
ifu_slice,die_area_um2,8972.53
ifu_slice,excepted_endpoints,0
ifu_slice,exceptions,3
ifu_slice,hold_slack_ns,0.010722
ifu_slice,period_ns,1.111
ifu_slice,power_mw,51.7714
ifu_slice,setup_slack_ns,0.044188
ifu_slice,synth_cells,16578
ifu_slice,timed_endpoints,26364
ifu_slice,wire_length_um,132450
