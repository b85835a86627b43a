name,figure,value
hdmr,bench_accept_lost_cycles,6
hdmr,bench_accept_lost_per_port_cycle,1
hdmr,bench_accept_lost_per_tag_write,1.2
hdmr,bench_accept_port_cycles,6
hdmr,bench_accept_tag_writes,5
hdmr,bench_cycles,13401
hdmr,bench_device_lines_per_kcycle,1000
hdmr,cell_area_um2,13941.5
hdmr,core_area_um2,54419.6
hdmr,die_area_um2,56453.8
hdmr,excepted_endpoints,10722
hdmr,exceptions,30
hdmr,hold_slack_ns,0.005001
hdmr,max_delays_ns,11.938
hdmr,period_ns,1
hdmr,power_mw,124.712
hdmr,setup_slack_ns,0.004642
hdmr,synth_cells,81845
hdmr,timed_endpoints,72946
hdmr,wire_length_um,691582
hdmr_eco1,bench_accept_lost_cycles,6
hdmr_eco1,bench_accept_lost_per_port_cycle,1
hdmr_eco1,bench_accept_lost_per_tag_write,1.2
hdmr_eco1,bench_accept_port_cycles,6
hdmr_eco1,bench_accept_tag_writes,5
hdmr_eco1,bench_cycles,13401
hdmr_eco1,bench_device_lines_per_kcycle,1000
hdmr_eco1,cell_area_um2,13090
hdmr_eco1,core_area_um2,54419.6
hdmr_eco1,die_area_um2,56453.8
hdmr_eco1,excepted_endpoints,10722
hdmr_eco1,exceptions,30
hdmr_eco1,hold_slack_ns,0.006078
hdmr_eco1,max_delays_ns,11.938
hdmr_eco1,period_ns,1
hdmr_eco1,power_mw,144.662
hdmr_eco1,setup_slack_ns,0.007847
hdmr_eco1,synth_cells,76734
hdmr_eco1,timed_endpoints,68682
hdmr_eco1,wire_length_um,653171
hdmr_eco2,bench_accept_lost_cycles,6
hdmr_eco2,bench_accept_lost_per_port_cycle,1
hdmr_eco2,bench_accept_lost_per_tag_write,1.2
hdmr_eco2,bench_accept_port_cycles,6
hdmr_eco2,bench_accept_tag_writes,5
hdmr_eco2,bench_cycles,13401
hdmr_eco2,bench_device_lines_per_kcycle,1000
hdmr_eco2,cell_area_um2,13112.5
hdmr_eco2,core_area_um2,54419.6
hdmr_eco2,die_area_um2,56453.8
hdmr_eco2,excepted_endpoints,10722
hdmr_eco2,exceptions,30
hdmr_eco2,hold_slack_ns,0.003967
hdmr_eco2,max_delays_ns,11.938
hdmr_eco2,period_ns,1
hdmr_eco2,power_mw,124.597
hdmr_eco2,setup_slack_ns,0.008701
hdmr_eco2,synth_cells,76799
hdmr_eco2,timed_endpoints,68770
hdmr_eco2,wire_length_um,655219
