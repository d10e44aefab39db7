name,figure,value
otl_lane,bench_cycles,132145
otl_lane,bench_line_from_ns,78079.2
otl_lane,bench_line_gbps,111.854
otl_lane,bench_line_to_ns,115431
otl_lane,cell_area_um2,1923.32
otl_lane,core_area_um2,7431.37
otl_lane,die_area_um2,7810.21
otl_lane,excepted_endpoints,244
otl_lane,exceptions,16
otl_lane,hold_slack_ns,0.00047
otl_lane,max_delays_ns,0.8889
otl_lane,period_ns,0.8889
otl_lane,power_mw,47.3698
otl_lane,setup_slack_ns,0.015309
otl_lane,synth_cells,11747
otl_lane,timed_endpoints,10734
otl_lane,wire_length_um,88257.2
otl_xbar,bench_cycles,132145
otl_xbar,bench_line_from_ns,78079.2
otl_xbar,bench_line_gbps,111.854
otl_xbar,bench_line_to_ns,115431
otl_xbar,cell_area_um2,3800.32
otl_xbar,core_area_um2,6323.75
otl_xbar,die_area_um2,6688.6
otl_xbar,excepted_endpoints,36
otl_xbar,exceptions,4
otl_xbar,hold_slack_ns,0.002514
otl_xbar,period_ns,0.8889
otl_xbar,power_mw,11.4009
otl_xbar,setup_slack_ns,0.002467
otl_xbar,synth_cells,22312
otl_xbar,timed_endpoints,17182
otl_xbar,wire_length_um,234106
otlrx,bench_cycles,132145
otlrx,bench_line_from_ns,78079.2
otlrx,bench_line_gbps,111.854
otlrx,bench_line_to_ns,115431
otlrx,cell_area_um2,2564.49
otlrx,core_area_um2,54993
otlrx,die_area_um2,55460.9
otlrx,excepted_endpoints,142
otlrx,exceptions,20
otlrx,hold_slack_ns,0.011188
otlrx,max_delays_ns,0.8889
otlrx,period_ns,0.8889
otlrx,power_mw,208.552
otlrx,setup_slack_ns,0.034942
otlrx,synth_cells,14653
otlrx,timed_endpoints,13200
otlrx,wire_length_um,219553
