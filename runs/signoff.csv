name,figure,value
comb_rp,bench_backlog_gvalues,23.593
comb_rp,bench_latency_cycles,19
comb_rp,bench_link_gvalues,12.4999
comb_rp,cell_area_um2,6679.26
comb_rp,core_area_um2,8418.61
comb_rp,die_area_um2,8605.72
comb_rp,excepted_endpoints,504
comb_rp,exceptions,13
comb_rp,hold_slack_ns,0.011788
comb_rp,max_delays_ns,0.6
comb_rp,period_ns,0.678168
comb_rp,power_mw,15.5909
comb_rp,setup_slack_ns,0.024804
comb_rp,synth_cells,33013
comb_rp,timed_endpoints,46032
comb_rp,wire_length_um,176623
comb_rp_eco,bench_backlog_gvalues,23.593
comb_rp_eco,bench_latency_cycles,19
comb_rp_eco,bench_link_gvalues,12.4999
comb_rp_eco,cell_area_um2,6359.34
comb_rp_eco,core_area_um2,8394.35
comb_rp_eco,die_area_um2,8583.93
comb_rp_eco,excepted_endpoints,504
comb_rp_eco,exceptions,13
comb_rp_eco,hold_slack_ns,0.012692
comb_rp_eco,max_delays_ns,0.6
comb_rp_eco,period_ns,0.678168
comb_rp_eco,power_mw,14.1743
comb_rp_eco,setup_slack_ns,0.024079
comb_rp_eco,synth_cells,30813
comb_rp_eco,timed_endpoints,44727
comb_rp_eco,wire_length_um,170308
comb_top,bench_backlog_gvalues,23.593
comb_top,bench_latency_cycles,19
comb_top,bench_link_gvalues,12.4999
comb_top,cell_area_um2,12496.9
comb_top,core_area_um2,156112
comb_top,die_area_um2,163450
comb_top,excepted_endpoints,40
comb_top,exceptions,9
comb_top,hold_slack_ns,0.012861
comb_top,max_delays_ns,0.6
comb_top,period_ns,0.678168
comb_top,power_mw,202.215
comb_top,setup_slack_ns,0.016624
comb_top,synth_cells,57595
comb_top,timed_endpoints,76970
comb_top,wire_length_um,1.67384e+06
comb_top_eco,bench_backlog_gvalues,23.593
comb_top_eco,bench_latency_cycles,19
comb_top_eco,bench_link_gvalues,12.4999
comb_top_eco,cell_area_um2,12168.7
comb_top_eco,core_area_um2,156112
comb_top_eco,die_area_um2,163450
comb_top_eco,excepted_endpoints,40
comb_top_eco,exceptions,9
comb_top_eco,hold_slack_ns,-0.010148
comb_top_eco,max_delays_ns,0.6
comb_top_eco,period_ns,0.678168
comb_top_eco,power_mw,197.656
comb_top_eco,setup_slack_ns,0.024419
comb_top_eco,synth_cells,57349
comb_top_eco,timed_endpoints,76960
comb_top_eco,wire_length_um,1.62958e+06
