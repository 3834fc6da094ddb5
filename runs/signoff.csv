name,figure,value
ffn_slice,bench_conflict_stall_cycles,384
ffn_slice,bench_cycles_per_token,127.91
ffn_slice,bench_lone_issue_cycles,288
ffn_slice,cell_area_um2,5066.24
ffn_slice,core_area_um2,27284.3
ffn_slice,die_area_um2,27677
ffn_slice,excepted_endpoints,0
ffn_slice,exceptions,2
ffn_slice,hold_slack_ns,0.005342
ffn_slice,period_ns,1
ffn_slice,power_mw,114.545
ffn_slice,setup_slack_ns,0.013365
ffn_slice,synth_cells,31108
ffn_slice,timed_endpoints,16506
ffn_slice,wire_length_um,328584
