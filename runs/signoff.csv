name,figure,value
l2p,bench_commit_visible_max_cycles,0
l2p,bench_hit_latency_max_cycles,5
l2p,bench_idle_end_ns,21524
l2p,bench_idle_start_ns,19172.1
l2p,bench_load_end_ns,14073.8
l2p,bench_load_start_ns,4620.21
l2p,bench_lookup_rate_pct,100
l2p,bench_mixed_hit_latency_max_cycles,20
l2p,bench_same_bank_lookup_rate_pct,89.158
l2p,bench_wake_hit_latency_max_cycles,5
l2p,bench_write_hit_latency_max_cycles,14
l2p,bench_write_slot_pct,101.045
l2p,cell_area_um2,9895.39
l2p,core_area_um2,40878.1
l2p,die_area_um2,43117.6
l2p,excepted_endpoints,1073
l2p,exceptions,9
l2p,hold_slack_ns,0.007088
l2p,max_delays_ns,11.176
l2p,period_ns,1.176
l2p,power_mw,86.287
l2p,setup_slack_ns,0.027111
l2p,synth_cells,50953
l2p,timed_endpoints,67034
l2p,wire_length_um,606398
