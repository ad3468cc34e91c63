name,figure,value
snoop_filter,bench_lookups_per_kcycle,2000
snoop_filter,bench_mixed_lookups_per_kcycle,1720
snoop_filter,bench_single_bank_lookups_per_kcycle,500
snoop_filter,bench_snoop_latency_cycles,9
snoop_filter,cell_area_um2,8391.37
snoop_filter,core_area_um2,40121.8
snoop_filter,die_area_um2,41016.3
snoop_filter,excepted_endpoints,416
snoop_filter,exceptions,19
snoop_filter,hold_slack_ns,0.016113
snoop_filter,max_delays_ns,1.176
snoop_filter,period_ns,1.176
snoop_filter,power_mw,39.4285
snoop_filter,setup_slack_ns,0.218604
snoop_filter,synth_cells,42107
snoop_filter,timed_endpoints,44914
snoop_filter,wire_length_um,425961
snoop_filter_1g,bench_lookups_per_kcycle,2000
snoop_filter_1g,bench_mixed_lookups_per_kcycle,1720
snoop_filter_1g,bench_single_bank_lookups_per_kcycle,500
snoop_filter_1g,bench_snoop_latency_cycles,9
snoop_filter_1g,cell_area_um2,8391.37
snoop_filter_1g,core_area_um2,40121.8
snoop_filter_1g,die_area_um2,41016.3
snoop_filter_1g,excepted_endpoints,416
snoop_filter_1g,exceptions,19
snoop_filter_1g,hold_slack_ns,0.016113
snoop_filter_1g,max_delays_ns,1
snoop_filter_1g,period_ns,1
snoop_filter_1g,power_mw,46.3021
snoop_filter_1g,setup_slack_ns,0.042604
snoop_filter_1g,synth_cells,42107
snoop_filter_1g,timed_endpoints,44914
snoop_filter_1g,wire_length_um,425961
