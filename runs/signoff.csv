name,figure,value
butare_jbm,bench_arrival_interval_cycles,4
butare_jbm,bench_playout_interval_cycles,4
butare_jbm,bench_playout_latency_cycles,6
butare_jbm,bench_words_per_cycle,1
butare_jbm,cell_area_um2,700524
butare_jbm,core_area_um2,6.10742e+06
butare_jbm,die_area_um2,6.21683e+06
butare_jbm,excepted_endpoints,9336
butare_jbm,exceptions,13
butare_jbm,hold_slack_ns,0.088114
butare_jbm,max_delays_ns,13.333
butare_jbm,period_ns,13.333
butare_jbm,power_mw,175.815
butare_jbm,setup_slack_ns,0.803784
butare_jbm,synth_cells,44051
butare_jbm,timed_endpoints,51233
butare_jbm,wire_length_um,3.6902e+06
