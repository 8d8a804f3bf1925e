name,figure,value
burst_rx,bench_cycles,45710
burst_rx,bench_lanes,4
burst_rx,bench_power_from_ns,8395.1
burst_rx,bench_power_to_ns,397379
burst_rx,bench_search_cycles,1557
burst_rx,cell_area_um2,1.61564e+06
burst_rx,core_area_um2,6.0832e+06
burst_rx,die_area_um2,6.28632e+06
burst_rx,excepted_endpoints,41016
burst_rx,exceptions,16
burst_rx,hold_slack_ns,0.049485
burst_rx,max_delays_ns,28.51
burst_rx,period_ns,8.51
burst_rx,power_mw,62.3072
burst_rx,search_fill_cycles,21
burst_rx,setup_slack_ns,0.022045
burst_rx,synth_cells,163615
burst_rx,timed_endpoints,62802
burst_rx,wire_length_um,6.72959e+06
