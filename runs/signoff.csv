name,figure,value
sre_port,bench_line_rate_pct,100
sre_port,bench_read_latency_cycles,6
sre_port,cell_area_um2,564264
sre_port,core_area_um2,2.27669e+06
sre_port,die_area_um2,2.34193e+06
sre_port,excepted_endpoints,2876
sre_port,exceptions,10
sre_port,hold_slack_ns,0.062495
sre_port,max_delays_ns,34.562
sre_port,period_ns,9.708
sre_port,power_mw,11.6748
sre_port,setup_slack_ns,1.67495
sre_port,synth_cells,18956
sre_port,timed_endpoints,25584
sre_port,wire_length_um,1.99295e+06
sre_top,bench_line_rate_pct,100
sre_top,bench_read_latency_cycles,6
sre_top,cell_area_um2,1.35243e+06
sre_top,core_area_um2,1.32905e+07
sre_top,die_area_um2,1.34247e+07
sre_top,excepted_endpoints,12004
sre_top,exceptions,10
sre_top,hold_slack_ns,0.071409
sre_top,max_delays_ns,49.708
sre_top,period_ns,9.708
sre_top,power_mw,70.0975
sre_top,setup_slack_ns,0.055738
sre_top,synth_cells,41041
sre_top,timed_endpoints,66049
sre_top,wire_length_um,5.0966e+06
