name,figure,value
uplink_sync,bench_bus_latency_cycles,2
uplink_sync,bench_cycles,4.99491e+06
uplink_sync,bench_handoff_cycles,3
uplink_sync,bench_search_ms_per_bin,31.001
uplink_sync,cell_area_um2,498335
uplink_sync,core_area_um2,2.84635e+06
uplink_sync,die_area_um2,2.88559e+06
uplink_sync,excepted_endpoints,5110
uplink_sync,exceptions,14
uplink_sync,hold_slack_ns,0.078412
uplink_sync,max_delays_ns,52.219
uplink_sync,period_ns,12.219
uplink_sync,power_mw,74.9865
uplink_sync,setup_slack_ns,0.10536
uplink_sync,synth_cells,38184
uplink_sync,timed_endpoints,50553
uplink_sync,wire_length_um,2.00013e+06
