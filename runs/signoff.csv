name,figure,value
uplink_sync,bench_bus_latency_cycles,2
uplink_sync,bench_cycles,4.99491e+06
uplink_sync,bench_handoff_cycles,3
uplink_sync,bench_search_ms_per_bin,31.001
uplink_sync,cell_area_um2,501830
uplink_sync,core_area_um2,2.84635e+06
uplink_sync,die_area_um2,2.88559e+06
uplink_sync,excepted_endpoints,23370
uplink_sync,exceptions,14
uplink_sync,hold_slack_ns,0.079096
uplink_sync,max_delays_ns,52.219
uplink_sync,period_ns,12.219
uplink_sync,power_mw,55.4321
uplink_sync,setup_slack_ns,0.009305
uplink_sync,synth_cells,37186
uplink_sync,timed_endpoints,50652
uplink_sync,wire_length_um,2.09924e+06
uplink_sync_eco,bench_bus_latency_cycles,2
uplink_sync_eco,bench_cycles,4.99491e+06
uplink_sync_eco,bench_handoff_cycles,3
uplink_sync_eco,bench_search_ms_per_bin,31.001
uplink_sync_eco,cell_area_um2,503377
uplink_sync_eco,change_order_cells,191
uplink_sync_eco,core_area_um2,2.84635e+06
uplink_sync_eco,die_area_um2,2.88559e+06
uplink_sync_eco,excepted_endpoints,23386
uplink_sync_eco,exceptions,14
uplink_sync_eco,hold_slack_ns,0.077765
uplink_sync_eco,max_delays_ns,52.219
uplink_sync_eco,period_ns,12.219
uplink_sync_eco,power_mw,55.4609
uplink_sync_eco,setup_slack_ns,0.009106
uplink_sync_eco,synth_cells,37288
uplink_sync_eco,timed_endpoints,50666
uplink_sync_eco,wire_length_um,2.11352e+06
