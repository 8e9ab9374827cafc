name,figure,value
ann_slice,bench_cycles,15101
ann_slice,bench_query_interval_cycles,256
ann_slice,bench_result_latency_cycles,11
ann_slice,cell_area_um2,14451
ann_slice,core_area_um2,53916.8
ann_slice,die_area_um2,54924.6
ann_slice,excepted_endpoints,0
ann_slice,exceptions,2
ann_slice,hold_slack_ns,0.005653
ann_slice,period_ns,0.714
ann_slice,power_mw,117.022
ann_slice,setup_slack_ns,0.016033
ann_slice,synth_cells,78229
ann_slice,timed_endpoints,81600
ann_slice,wire_length_um,873737
