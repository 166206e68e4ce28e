name,figure,value
sre_port,bench_line_rate_pct,100
sre_port,bench_read_latency_cycles,6
sre_port,cell_area_um2,562410
sre_port,core_area_um2,2.26191e+06
sre_port,die_area_um2,2.32691e+06
sre_port,excepted_endpoints,2880
sre_port,exceptions,10
sre_port,hold_slack_ns,0.070577
sre_port,max_delays_ns,34.562
sre_port,period_ns,9.708
sre_port,power_mw,11.6815
sre_port,setup_slack_ns,1.68646
sre_port,synth_cells,18956
sre_port,timed_endpoints,25586
sre_port,wire_length_um,1.8974e+06
sre_top,bench_line_rate_pct,100
sre_top,bench_read_latency_cycles,6
sre_top,cell_area_um2,1.36238e+06
sre_top,core_area_um2,1.32905e+07
sre_top,die_area_um2,1.34247e+07
sre_top,excepted_endpoints,12002
sre_top,exceptions,10
sre_top,hold_slack_ns,0.050949
sre_top,max_delays_ns,49.708
sre_top,period_ns,9.708
sre_top,power_mw,70.6963
sre_top,setup_slack_ns,0.615391
sre_top,synth_cells,41514
sre_top,timed_endpoints,66519
sre_top,wire_length_um,5.24012e+06
