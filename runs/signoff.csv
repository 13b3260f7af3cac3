name,figure,value
butare_jbm,bench_arrival_interval_cycles,4
butare_jbm,bench_playout_interval_cycles,4
butare_jbm,bench_playout_latency_cycles,6
butare_jbm,bench_words_per_cycle,1
butare_jbm,cell_area_um2,667714
butare_jbm,core_area_um2,6.10742e+06
butare_jbm,die_area_um2,6.21683e+06
butare_jbm,excepted_endpoints,9482
butare_jbm,exceptions,13
butare_jbm,hold_slack_ns,0.104284
butare_jbm,max_delays_ns,10
butare_jbm,period_ns,10
butare_jbm,power_mw,138.126
butare_jbm,setup_slack_ns,0.107241
butare_jbm,synth_cells,34565
butare_jbm,timed_endpoints,54477
butare_jbm,wire_length_um,3.24153e+06
butare_jbm_100mhz,bench_arrival_interval_cycles,4
butare_jbm_100mhz,bench_playout_interval_cycles,4
butare_jbm_100mhz,bench_playout_latency_cycles,6
butare_jbm_100mhz,bench_words_per_cycle,1
butare_jbm_100mhz,cell_area_um2,667714
butare_jbm_100mhz,core_area_um2,6.10742e+06
butare_jbm_100mhz,die_area_um2,6.21683e+06
butare_jbm_100mhz,excepted_endpoints,9482
butare_jbm_100mhz,exceptions,13
butare_jbm_100mhz,hold_slack_ns,0.104284
butare_jbm_100mhz,max_delays_ns,10
butare_jbm_100mhz,period_ns,10
butare_jbm_100mhz,power_mw,138.126
butare_jbm_100mhz,setup_slack_ns,0.107241
butare_jbm_100mhz,synth_cells,34565
butare_jbm_100mhz,timed_endpoints,54477
butare_jbm_100mhz,wire_length_um,3.24153e+06
butare_jbm_eco1,bench_arrival_interval_cycles,4
butare_jbm_eco1,bench_playout_interval_cycles,4
butare_jbm_eco1,bench_playout_latency_cycles,6
butare_jbm_eco1,bench_words_per_cycle,1
butare_jbm_eco1,cell_area_um2,627198
butare_jbm_eco1,core_area_um2,6.10742e+06
butare_jbm_eco1,die_area_um2,6.21683e+06
butare_jbm_eco1,excepted_endpoints,9498
butare_jbm_eco1,exceptions,13
butare_jbm_eco1,hold_slack_ns,0.108934
butare_jbm_eco1,max_delays_ns,13.333
butare_jbm_eco1,period_ns,13.333
butare_jbm_eco1,power_mw,164.461
butare_jbm_eco1,setup_slack_ns,1.1977
butare_jbm_eco1,synth_cells,38472
butare_jbm_eco1,timed_endpoints,51793
butare_jbm_eco1,wire_length_um,3.18896e+06
butare_jbm_eco2,bench_arrival_interval_cycles,4
butare_jbm_eco2,bench_playout_interval_cycles,4
butare_jbm_eco2,bench_playout_latency_cycles,6
butare_jbm_eco2,bench_words_per_cycle,1
butare_jbm_eco2,cell_area_um2,652236
butare_jbm_eco2,core_area_um2,6.10742e+06
butare_jbm_eco2,die_area_um2,6.21683e+06
butare_jbm_eco2,excepted_endpoints,9448
butare_jbm_eco2,exceptions,13
butare_jbm_eco2,hold_slack_ns,0.111214
butare_jbm_eco2,max_delays_ns,10
butare_jbm_eco2,period_ns,10
butare_jbm_eco2,power_mw,138.562
butare_jbm_eco2,setup_slack_ns,0.306675
butare_jbm_eco2,synth_cells,34437
butare_jbm_eco2,timed_endpoints,54313
butare_jbm_eco2,wire_length_um,3.10204e+06
