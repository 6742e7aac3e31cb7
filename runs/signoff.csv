name,figure,value
brail_ifu,bench_cycles,6719
brail_ifu,bench_issue_rate_pct,100
brail_ifu,bench_successor_gap_cycles,1
brail_ifu,cell_area_um2,3870.98
brail_ifu,core_area_um2,115075
brail_ifu,die_area_um2,115453
brail_ifu,excepted_endpoints,10882
brail_ifu,exceptions,30
brail_ifu,hold_slack_ns,0.010742
brail_ifu,max_delays_ns,16.111
brail_ifu,period_ns,1.111
brail_ifu,power_mw,418.863
brail_ifu,setup_slack_ns,0.04132
brail_ifu,synth_cells,13615
brail_ifu,timed_endpoints,44579
brail_ifu,wire_length_um,458983
ifu_slice,bench_cycles,6719
ifu_slice,bench_issue_rate_pct,100
ifu_slice,bench_successor_gap_cycles,1
ifu_slice,cell_area_um2,3049.63
ifu_slice,core_area_um2,8567.79
ifu_slice,die_area_um2,8972.53
ifu_slice,excepted_endpoints,0
ifu_slice,exceptions,3
ifu_slice,hold_slack_ns,0.010555
ifu_slice,period_ns,1.111
ifu_slice,power_mw,51.8205
ifu_slice,setup_slack_ns,0.04554
ifu_slice,synth_cells,16468
ifu_slice,timed_endpoints,26448
ifu_slice,wire_length_um,134788
