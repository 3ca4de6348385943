name,figure,value
mgc,bench_egress_beats_per_cycle,0.91
mgc,bench_release_latency_cycles,10
mgc,bench_resp_beats_per_cycle,3.482
mgc,cell_area_um2,18079.9
mgc,core_area_um2,62096.9
mgc,die_area_um2,64330.3
mgc,excepted_endpoints,4386
mgc,exceptions,23
mgc,hold_slack_ns,0.000556
mgc,max_delays_ns,0.888
mgc,period_ns,0.888
mgc,power_mw,95.1329
mgc,setup_slack_ns,0.010035
mgc,synth_cells,104906
mgc,timed_endpoints,178846
mgc,wire_length_um,1.24101e+06
mgc-eco,bench_egress_beats_per_cycle,0.913
mgc-eco,bench_release_latency_cycles,10
mgc-eco,bench_resp_beats_per_cycle,3.558
mgc-eco,bench_workload_window_end_ns,1462.98
mgc-eco,bench_workload_window_start_ns,821.844
mgc-eco,cell_area_um2,18092.7
mgc-eco,core_area_um2,62096.9
mgc-eco,die_area_um2,64330.3
mgc-eco,excepted_endpoints,4386
mgc-eco,exceptions,23
mgc-eco,hold_slack_ns,0.000556
mgc-eco,max_delays_ns,0.888
mgc-eco,period_ns,0.888
mgc-eco,power_mw,95.0704
mgc-eco,setup_slack_ns,0.010033
mgc-eco,synth_cells,105163
mgc-eco,timed_endpoints,178894
mgc-eco,wire_length_um,1.24253e+06
