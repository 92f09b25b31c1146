name,figure,value
seabed_ofdm,bench_latency_cells,37278
seabed_ofdm,bench_latency_max,4
seabed_ofdm,bench_latency_min,4
seabed_ofdm,bench_pass_cycles,4158
seabed_ofdm,bench_power_from_ns,3.40001e+06
seabed_ofdm,bench_power_to_ns,5.82339e+06
seabed_ofdm,bench_release_checks,6
seabed_ofdm,bench_release_delay_max,4224
seabed_ofdm,bench_release_delay_min,4224
seabed_ofdm,bench_symbol_cycles,82942
seabed_ofdm,cell_area_um2,1.06258e+06
seabed_ofdm,core_area_um2,7.72717e+06
seabed_ofdm,die_area_um2,7.85641e+06
seabed_ofdm,excepted_endpoints,5342
seabed_ofdm,exceptions,10
seabed_ofdm,hold_slack_ns,0.048419
seabed_ofdm,max_delays_ns,75.293
seabed_ofdm,period_ns,11.764
seabed_ofdm,power_mw,34.7317
seabed_ofdm,setup_slack_ns,1.90092
seabed_ofdm,synth_cells,57306
seabed_ofdm,timed_endpoints,39269
seabed_ofdm,wire_length_um,4.28293e+06
seabed_ofdm_eco1,bench_latency_cells,37278
seabed_ofdm_eco1,bench_latency_max,4
seabed_ofdm_eco1,bench_latency_min,4
seabed_ofdm_eco1,bench_pass_cycles,4158
seabed_ofdm_eco1,bench_power_from_ns,3.40001e+06
seabed_ofdm_eco1,bench_power_to_ns,5.82339e+06
seabed_ofdm_eco1,bench_release_checks,6
seabed_ofdm_eco1,bench_release_delay_max,4224
seabed_ofdm_eco1,bench_release_delay_min,4224
seabed_ofdm_eco1,bench_symbol_cycles,82942
seabed_ofdm_eco1,cell_area_um2,1.0631e+06
seabed_ofdm_eco1,core_area_um2,7.72717e+06
seabed_ofdm_eco1,die_area_um2,7.85641e+06
seabed_ofdm_eco1,excepted_endpoints,5350
seabed_ofdm_eco1,exceptions,10
seabed_ofdm_eco1,hold_slack_ns,0.04888
seabed_ofdm_eco1,max_delays_ns,75.293
seabed_ofdm_eco1,period_ns,11.764
seabed_ofdm_eco1,power_mw,34.7404
seabed_ofdm_eco1,setup_slack_ns,1.90092
seabed_ofdm_eco1,synth_cells,57349
seabed_ofdm_eco1,timed_endpoints,39293
seabed_ofdm_eco1,wire_length_um,4.29814e+06
