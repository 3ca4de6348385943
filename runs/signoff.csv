name,figure,value
mgc,bench_egress_beats_per_cycle,0.91
mgc,bench_release_latency_cycles,11
mgc,bench_resp_beats_per_cycle,3.482
mgc,cell_area_um2,18266.6
mgc,core_area_um2,56481
mgc,die_area_um2,58612
mgc,excepted_endpoints,9244
mgc,exceptions,21
mgc,hold_slack_ns,-0.383979
mgc,max_delays_ns,0.888
mgc,period_ns,0.888
mgc,power_mw,75.9117
mgc,setup_slack_ns,-0.330444
mgc,synth_cells,105033
mgc,timed_endpoints,174047
mgc,wire_length_um,1.26841e+06
