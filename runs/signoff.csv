name,figure,value
burst_rx,bench_cycles,45710
burst_rx,bench_lanes,4
burst_rx,bench_power_from_ns,8395.1
burst_rx,bench_power_to_ns,397379
burst_rx,bench_search_cycles,1557
burst_rx,cell_area_um2,1.62375e+06
burst_rx,core_area_um2,6.0832e+06
burst_rx,die_area_um2,6.28632e+06
burst_rx,excepted_endpoints,40976
burst_rx,exceptions,16
burst_rx,hold_slack_ns,0.048957
burst_rx,max_delays_ns,28.51
burst_rx,period_ns,8.51
burst_rx,power_mw,89.4599
burst_rx,search_fill_cycles,21
burst_rx,setup_slack_ns,0.051078
burst_rx,synth_cells,165350
burst_rx,timed_endpoints,62690
burst_rx,wire_length_um,6.78834e+06
