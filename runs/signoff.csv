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
seabed_ofdm,cell_area_um2,893171
seabed_ofdm,core_area_um2,7.72717e+06
seabed_ofdm,die_area_um2,7.85641e+06
seabed_ofdm,excepted_endpoints,5298
seabed_ofdm,exceptions,10
seabed_ofdm,hold_slack_ns,0.06703
seabed_ofdm,max_delays_ns,75.293
seabed_ofdm,period_ns,11.764
seabed_ofdm,power_mw,26.7645
seabed_ofdm,setup_slack_ns,2.31267
seabed_ofdm,synth_cells,40231
seabed_ofdm,timed_endpoints,38075
seabed_ofdm,wire_length_um,3.83742e+06
seabed_ofdm_100,bench_latency_cells,37278
seabed_ofdm_100,bench_latency_max,4
seabed_ofdm_100,bench_latency_min,4
seabed_ofdm_100,bench_pass_cycles,4158
seabed_ofdm_100,bench_power_from_ns,3.14402e+06
seabed_ofdm_100,bench_power_to_ns,5.20402e+06
seabed_ofdm_100,bench_release_checks,6
seabed_ofdm_100,bench_release_delay_max,4224
seabed_ofdm_100,bench_release_delay_min,4224
seabed_ofdm_100,bench_symbol_cycles,82942
seabed_ofdm_100,cell_area_um2,889493
seabed_ofdm_100,core_area_um2,7.72717e+06
seabed_ofdm_100,die_area_um2,7.85641e+06
seabed_ofdm_100,excepted_endpoints,5298
seabed_ofdm_100,exceptions,10
seabed_ofdm_100,hold_slack_ns,0.041789
seabed_ofdm_100,max_delays_ns,73.529
seabed_ofdm_100,period_ns,10
seabed_ofdm_100,power_mw,29.2171
seabed_ofdm_100,setup_slack_ns,0.631106
seabed_ofdm_100,synth_cells,39942
seabed_ofdm_100,timed_endpoints,38075
seabed_ofdm_100,wire_length_um,3.85211e+06
