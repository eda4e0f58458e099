name,figure,value
uplink_sync,bench_bus_latency_cycles,2
uplink_sync,bench_cycles,4.99491e+06
uplink_sync,bench_handoff_cycles,3
uplink_sync,bench_search_ms_per_bin,31.001
uplink_sync,cell_area_um2,506222
uplink_sync,core_area_um2,2.84635e+06
uplink_sync,die_area_um2,2.88559e+06
uplink_sync,excepted_endpoints,23296
uplink_sync,exceptions,14
uplink_sync,hold_slack_ns,0.086928
uplink_sync,max_delays_ns,52.219
uplink_sync,period_ns,12.219
uplink_sync,power_mw,75.2812
uplink_sync,setup_slack_ns,0.112538
uplink_sync,synth_cells,38142
uplink_sync,timed_endpoints,50555
uplink_sync,wire_length_um,2.09898e+06
uplink_sync_eco,bench_bus_latency_cycles,2
uplink_sync_eco,bench_cycles,4.99491e+06
uplink_sync_eco,bench_handoff_cycles,3
uplink_sync_eco,bench_search_ms_per_bin,31.001
uplink_sync_eco,cell_area_um2,507772
uplink_sync_eco,change_order_cells,187
uplink_sync_eco,core_area_um2,2.84635e+06
uplink_sync_eco,die_area_um2,2.88559e+06
uplink_sync_eco,excepted_endpoints,23312
uplink_sync_eco,exceptions,14
uplink_sync_eco,hold_slack_ns,0.08581
uplink_sync_eco,max_delays_ns,52.219
uplink_sync_eco,period_ns,12.219
uplink_sync_eco,power_mw,75.3145
uplink_sync_eco,setup_slack_ns,0.112295
uplink_sync_eco,synth_cells,38239
uplink_sync_eco,timed_endpoints,50569
uplink_sync_eco,wire_length_um,2.11573e+06
