name,figure,value
dar_link-ew,bench_halt_latency_cycles,9
dar_link-ew,bench_link_flits_per_cycle,1
dar_link-ew,bench_link_latency_cycles,8
dar_link-ew,cell_area_um2,1865.72
dar_link-ew,core_area_um2,4447.48
dar_link-ew,die_area_um2,4751.91
dar_link-ew,excepted_endpoints,136
dar_link-ew,exceptions,10
dar_link-ew,hold_slack_ns,0.008784
dar_link-ew,max_delays_ns,1
dar_link-ew,period_ns,1
dar_link-ew,power_mw,42.8272
dar_link-ew,setup_slack_ns,0.009414
dar_link-ew,synth_cells,9192
dar_link-ew,timed_endpoints,11706
dar_link-ew,wire_length_um,81079.9
dar_link-ns,bench_halt_latency_cycles,9
dar_link-ns,bench_link_flits_per_cycle,1
dar_link-ns,bench_link_latency_cycles,8
dar_link-ns,cell_area_um2,1855.64
dar_link-ns,core_area_um2,4447.48
dar_link-ns,die_area_um2,4751.91
dar_link-ns,excepted_endpoints,136
dar_link-ns,exceptions,10
dar_link-ns,hold_slack_ns,0.008192
dar_link-ns,max_delays_ns,1
dar_link-ns,period_ns,1
dar_link-ns,power_mw,42.8942
dar_link-ns,setup_slack_ns,0.017324
dar_link-ns,synth_cells,9192
dar_link-ns,timed_endpoints,11706
dar_link-ns,wire_length_um,74871.3
dar_top,bench_halt_latency_cycles,9
dar_top,bench_link_flits_per_cycle,1
dar_top,bench_link_latency_cycles,8
dar_top,cell_area_um2,12258.6
dar_top,core_area_um2,41225.2
dar_top,die_area_um2,41225.2
dar_top,excepted_endpoints,2084
dar_top,exceptions,13
dar_top,hold_slack_ns,-0.007179
dar_top,max_delays_ns,23
dar_top,period_ns,10
dar_top,power_mw,237.664
dar_top,setup_slack_ns,-0.02968
dar_top,synth_cells,64046
dar_top,timed_endpoints,77155
dar_top,wire_length_um,615728
