name,figure,value
uplink_sync,bench_bus_latency_cycles,2
uplink_sync,bench_cycles,4.99491e+06
uplink_sync,bench_handoff_cycles,3
uplink_sync,bench_search_ms_per_bin,31.001
uplink_sync,cell_area_um2,506119
uplink_sync,core_area_um2,2.84635e+06
uplink_sync,die_area_um2,2.88559e+06
uplink_sync,excepted_endpoints,23422
uplink_sync,exceptions,14
uplink_sync,hold_slack_ns,0.048334
uplink_sync,max_delays_ns,52.219
uplink_sync,period_ns,12.219
uplink_sync,power_mw,55.2506
uplink_sync,setup_slack_ns,0.041817
uplink_sync,synth_cells,37187
uplink_sync,timed_endpoints,50717
uplink_sync,wire_length_um,2.09944e+06
uplink_sync_c,bench_bus_latency_cycles,2
uplink_sync_c,bench_cycles,4.99491e+06
uplink_sync_c,bench_handoff_cycles,4
uplink_sync_c,bench_search_ms_per_bin,31.001
uplink_sync_c,cell_area_um2,506119
uplink_sync_c,change_order_cells,0
uplink_sync_c,core_area_um2,2.84635e+06
uplink_sync_c,die_area_um2,2.88559e+06
uplink_sync_c,excepted_endpoints,23438
uplink_sync_c,exceptions,14
uplink_sync_c,hold_slack_ns,0.048852
uplink_sync_c,max_delays_ns,52.219
uplink_sync_c,period_ns,12.219
uplink_sync_c,power_mw,55.2624
uplink_sync_c,setup_slack_ns,0.037362
uplink_sync_c,synth_cells,37366
uplink_sync_c,timed_endpoints,50727
uplink_sync_c,wire_length_um,2.12357e+06
uplink_sync_eco,bench_bus_latency_cycles,2
uplink_sync_eco,bench_cycles,4.99491e+06
uplink_sync_eco,bench_handoff_cycles,3
uplink_sync_eco,bench_search_ms_per_bin,31.001
uplink_sync_eco,cell_area_um2,506119
uplink_sync_eco,change_order_cells,0
uplink_sync_eco,core_area_um2,2.84635e+06
uplink_sync_eco,die_area_um2,2.88559e+06
uplink_sync_eco,excepted_endpoints,23430
uplink_sync_eco,exceptions,14
uplink_sync_eco,hold_slack_ns,0.048921
uplink_sync_eco,max_delays_ns,52.219
uplink_sync_eco,period_ns,12.219
uplink_sync_eco,power_mw,55.2608
uplink_sync_eco,setup_slack_ns,0.037682
uplink_sync_eco,synth_cells,37404
uplink_sync_eco,timed_endpoints,50721
uplink_sync_eco,wire_length_um,2.12037e+06
