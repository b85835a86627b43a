name,figure,value
hdmr,bench_cycles,13404
hdmr,bench_device_lines_per_kcycle,1000
hdmr,cell_area_um2,13090.4
hdmr,core_area_um2,54419.6
hdmr,die_area_um2,56453.8
hdmr,excepted_endpoints,10722
hdmr,exceptions,30
hdmr,hold_slack_ns,0.006069
hdmr,max_delays_ns,11.938
hdmr,period_ns,1
hdmr,power_mw,144.661
hdmr,setup_slack_ns,0.007505
hdmr,synth_cells,76602
hdmr,timed_endpoints,68686
hdmr,wire_length_um,653178
