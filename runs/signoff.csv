name,figure,value
brail_ifu,bench_cycles,6687
brail_ifu,bench_issue_rate_pct,99.7
brail_ifu,bench_successor_gap_cycles,1
brail_ifu,cell_area_um2,3860.35
brail_ifu,core_area_um2,115075
brail_ifu,die_area_um2,115453
brail_ifu,excepted_endpoints,10882
brail_ifu,exceptions,30
brail_ifu,hold_slack_ns,0.010712
brail_ifu,max_delays_ns,16.111
brail_ifu,period_ns,1.111
brail_ifu,power_mw,418.726
brail_ifu,setup_slack_ns,0.054626
brail_ifu,synth_cells,13619
brail_ifu,timed_endpoints,44579
brail_ifu,wire_length_um,458708
ifu_slice,bench_cycles,6687
ifu_slice,bench_issue_rate_pct,99.7
ifu_slice,bench_successor_gap_cycles,1
ifu_slice,cell_area_um2,3031.17
ifu_slice,core_area_um2,8567.79
ifu_slice,die_area_um2,8972.53
ifu_slice,excepted_endpoints,0
ifu_slice,exceptions,3
ifu_slice,hold_slack_ns,0.009805
ifu_slice,period_ns,1.111
ifu_slice,power_mw,51.7792
ifu_slice,setup_slack_ns,0.038206
ifu_slice,synth_cells,16491
ifu_slice,timed_endpoints,26364
ifu_slice,wire_length_um,134958
