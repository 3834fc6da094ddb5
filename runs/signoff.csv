name,figure,value
ffn_slice,bench_conflict_stall_cycles,384
ffn_slice,bench_cycles_per_token,127.91
ffn_slice,bench_lone_issue_cycles,288
ffn_slice,cell_area_um2,4686.11
ffn_slice,core_area_um2,27284.3
ffn_slice,die_area_um2,27677
ffn_slice,excepted_endpoints,0
ffn_slice,exceptions,2
ffn_slice,hold_slack_ns,0.005811
ffn_slice,period_ns,1
ffn_slice,power_mw,114.144
ffn_slice,setup_slack_ns,0.008091
ffn_slice,synth_cells,31104
ffn_slice,timed_endpoints,16506
ffn_slice,wire_length_um,336228
ffn_unit-base,bench_conflict_stall_cycles,384
ffn_unit-base,bench_cycles_per_token,127.91
ffn_unit-base,bench_lone_issue_cycles,288
ffn_unit-base,cell_area_um2,6326.47
ffn_unit-base,core_area_um2,150807
ffn_unit-base,die_area_um2,152521
ffn_unit-base,excepted_endpoints,3188
ffn_unit-base,exceptions,9
ffn_unit-base,hold_slack_ns,0.001854
ffn_unit-base,max_delays_ns,23.8
ffn_unit-base,period_ns,1
ffn_unit-base,power_mw,473.119
ffn_unit-base,setup_slack_ns,0.008507
ffn_unit-base,synth_cells,35877
ffn_unit-base,timed_endpoints,29313
ffn_unit-base,wire_length_um,465468
ffn_unit-eco_a,bench_conflict_stall_cycles,256
ffn_unit-eco_a,bench_cycles_per_token,127.91
ffn_unit-eco_a,bench_lone_issue_cycles,352
ffn_unit-eco_a,cell_area_um2,6330.71
ffn_unit-eco_a,core_area_um2,150807
ffn_unit-eco_a,die_area_um2,152521
ffn_unit-eco_a,eco_cells_added_or_moved,40
ffn_unit-eco_a,excepted_endpoints,3188
ffn_unit-eco_a,exceptions,9
ffn_unit-eco_a,hold_slack_ns,0.002134
ffn_unit-eco_a,max_delays_ns,23.8
ffn_unit-eco_a,period_ns,1
ffn_unit-eco_a,power_mw,473.135
ffn_unit-eco_a,setup_slack_ns,0.008452
ffn_unit-eco_a,synth_cells,35872
ffn_unit-eco_a,timed_endpoints,29313
ffn_unit-eco_a,wire_length_um,465896
ffn_unit-eco_b,bench_conflict_stall_cycles,256
ffn_unit-eco_b,bench_cycles_per_token,127.91
ffn_unit-eco_b,bench_lone_issue_cycles,352
ffn_unit-eco_b,cell_area_um2,6330.71
ffn_unit-eco_b,core_area_um2,150807
ffn_unit-eco_b,die_area_um2,152521
ffn_unit-eco_b,eco_cells_changed,0
ffn_unit-eco_b,excepted_endpoints,3196
ffn_unit-eco_b,exceptions,9
ffn_unit-eco_b,hold_slack_ns,0.002968
ffn_unit-eco_b,max_delays_ns,23.8
ffn_unit-eco_b,period_ns,1
ffn_unit-eco_b,power_mw,473.128
ffn_unit-eco_b,setup_slack_ns,0.000672
ffn_unit-eco_b,synth_cells,36142
ffn_unit-eco_b,timed_endpoints,29319
ffn_unit-eco_b,wire_length_um,468464
