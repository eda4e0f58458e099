name,figure,value
uplink_sync,bench_bus_latency_cycles,2
uplink_sync,bench_cycles,4.99491e+06
uplink_sync,bench_handoff_cycles,3
uplink_sync,bench_search_ms_per_bin,31.001
uplink_sync,cell_area_um2,503789
uplink_sync,core_area_um2,2.84635e+06
uplink_sync,die_area_um2,2.88559e+06
uplink_sync,excepted_endpoints,23424
uplink_sync,exceptions,14
uplink_sync,hold_slack_ns,0.043837
uplink_sync,max_delays_ns,52.219
uplink_sync,period_ns,12.219
uplink_sync,power_mw,55.2645
uplink_sync,setup_slack_ns,0.05671
uplink_sync,synth_cells,37219
uplink_sync,timed_endpoints,50718
uplink_sync,wire_length_um,2.07024e+06
uplink_sync_c,bench_bus_latency_cycles,2
uplink_sync_c,bench_cycles,4.99491e+06
uplink_sync_c,bench_handoff_cycles,4
uplink_sync_c,bench_search_ms_per_bin,31.001
uplink_sync_c,cell_area_um2,503789
uplink_sync_c,change_order_cells,0
uplink_sync_c,core_area_um2,2.84635e+06
uplink_sync_c,die_area_um2,2.88559e+06
uplink_sync_c,excepted_endpoints,23440
uplink_sync_c,exceptions,14
uplink_sync_c,hold_slack_ns,0.043314
uplink_sync_c,max_delays_ns,52.219
uplink_sync_c,period_ns,12.219
uplink_sync_c,power_mw,55.2788
uplink_sync_c,setup_slack_ns,0.053742
uplink_sync_c,synth_cells,37614
uplink_sync_c,timed_endpoints,50728
uplink_sync_c,wire_length_um,2.09685e+06
uplink_sync_eco,bench_bus_latency_cycles,2
uplink_sync_eco,bench_cycles,4.99491e+06
uplink_sync_eco,bench_handoff_cycles,3
uplink_sync_eco,bench_search_ms_per_bin,31.001
uplink_sync_eco,cell_area_um2,503789
uplink_sync_eco,change_order_cells,0
uplink_sync_eco,core_area_um2,2.84635e+06
uplink_sync_eco,die_area_um2,2.88559e+06
uplink_sync_eco,excepted_endpoints,23432
uplink_sync_eco,exceptions,14
uplink_sync_eco,hold_slack_ns,0.043858
uplink_sync_eco,max_delays_ns,52.219
uplink_sync_eco,period_ns,12.219
uplink_sync_eco,power_mw,55.2763
uplink_sync_eco,setup_slack_ns,0.054905
uplink_sync_eco,synth_cells,37246
uplink_sync_eco,timed_endpoints,50722
uplink_sync_eco,wire_length_um,2.09295e+06
