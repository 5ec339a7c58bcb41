name,figure,value
l2p,bench_commit_visible_max_cycles,0
l2p,bench_hit_latency_max_cycles,5
l2p,bench_idle_end_ns,21588.7
l2p,bench_idle_start_ns,19237.1
l2p,bench_load_end_ns,14076.1
l2p,bench_load_start_ns,4619.03
l2p,bench_lookup_rate_pct,100
l2p,bench_mixed_hit_latency_max_cycles,5
l2p,bench_same_bank_lookup_rate_pct,89.158
l2p,bench_wake_hit_latency_max_cycles,5
l2p,bench_write_hit_latency_max_cycles,5
l2p,bench_write_slot_pct,102.81
l2p,cell_area_um2,10003.4
l2p,core_area_um2,40878.1
l2p,die_area_um2,43117.6
l2p,excepted_endpoints,1073
l2p,exceptions,9
l2p,hold_slack_ns,0.005993
l2p,max_delays_ns,11.176
l2p,period_ns,1.176
l2p,power_mw,86.4838
l2p,setup_slack_ns,0.021472
l2p,synth_cells,53186
l2p,timed_endpoints,68959
l2p,wire_length_um,613691
