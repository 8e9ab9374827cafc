name,figure,value
ann_slice,bench_cycles,15101
ann_slice,bench_query_interval_cycles,256
ann_slice,bench_result_latency_cycles,11
ann_slice,cell_area_um2,14411.6
ann_slice,core_area_um2,53916.8
ann_slice,die_area_um2,54924.6
ann_slice,excepted_endpoints,0
ann_slice,exceptions,1
ann_slice,hold_slack_ns,0.012113
ann_slice,period_ns,0.714
ann_slice,power_mw,116.506
ann_slice,setup_slack_ns,0.028743
ann_slice,synth_cells,78229
ann_slice,timed_endpoints,100978
ann_slice,wire_length_um,869926
ann_top,bench_cycles,15101
ann_top,bench_query_interval_cycles,256
ann_top,bench_result_latency_cycles,11
ann_top,cell_area_um2,12219.7
ann_top,core_area_um2,28202.7
ann_top,die_area_um2,255307
ann_top,excepted_endpoints,2882
ann_top,exceptions,17
ann_top,hold_slack_ns,0.006179
ann_top,max_delays_ns,15.714
ann_top,period_ns,10
ann_top,power_mw,509.012
ann_top,setup_slack_ns,0.020162
ann_top,synth_cells,56152
ann_top,timed_endpoints,101002
ann_top,wire_length_um,604065
