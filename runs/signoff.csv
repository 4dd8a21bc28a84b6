name,figure,value
comb_rp,bench_backlog_gvalues,23.593
comb_rp,bench_latency_cycles,19
comb_rp,bench_link_gvalues,12.4999
comb_rp,cell_area_um2,6208.94
comb_rp,core_area_um2,8418.61
comb_rp,die_area_um2,8605.72
comb_rp,excepted_endpoints,512
comb_rp,exceptions,13
comb_rp,hold_slack_ns,0.0131
comb_rp,max_delays_ns,0.6
comb_rp,period_ns,0.678168
comb_rp,power_mw,13.9623
comb_rp,setup_slack_ns,0.022849
comb_rp,synth_cells,30120
comb_rp,timed_endpoints,44731
comb_rp,wire_length_um,165205
