name,figure,value
lsg_tile,bench_bist_cycles,18007
lsg_tile,bench_directory_lookups_per_cycle,1
lsg_tile,bench_directory_round_trip_cycles,6
lsg_tile,bench_directory_write_lookups_per_cycle,0.502
lsg_tile,bench_guard_decisions_per_cycle,4
lsg_tile,bench_guard_latency_cycles,5
lsg_tile,bench_region_updates_per_cycle,1
lsg_tile,cell_area_um2,4596.11
lsg_tile,core_area_um2,8258.11
lsg_tile,die_area_um2,8680.35
lsg_tile,excepted_endpoints,2
lsg_tile,exceptions,11
lsg_tile,hold_slack_ns,0.006271
lsg_tile,max_delays_ns,0.943
lsg_tile,period_ns,0.943
lsg_tile,power_mw,10.3432
lsg_tile,setup_slack_ns,0.021843
lsg_tile,synth_cells,26203
lsg_tile,timed_endpoints,44551
lsg_tile,wire_length_um,203607
