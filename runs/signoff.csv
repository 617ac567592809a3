name,figure,value
fortepiano,bench_latency_cycles,11
fortepiano,bench_sample_rate_msps,60.002
fortepiano,cell_area_um2,700030
fortepiano,core_area_um2,2.50785e+06
fortepiano,core_power_mw,20.143
fortepiano,die_area_um2,5.3312e+06
fortepiano,excepted_endpoints,6943
fortepiano,exceptions,16
fortepiano,hold_slack_ns,0.09023
fortepiano,max_delays_ns,64.999
fortepiano,multicycles,1
fortepiano,period_ns,8.333
fortepiano,power_mw,39.8083
fortepiano,setup_slack_ns,0.122483
fortepiano,synth_cells,41567
fortepiano,timed_endpoints,27199
fortepiano,wire_length_um,2.0438e+06
fortepiano_eco1,bench_latency_cycles,11
fortepiano_eco1,bench_sample_rate_msps,60.002
fortepiano_eco1,cell_area_um2,669958
fortepiano_eco1,core_area_um2,2.50785e+06
fortepiano_eco1,die_area_um2,5.3312e+06
fortepiano_eco1,excepted_endpoints,6775
fortepiano_eco1,exceptions,16
fortepiano_eco1,hold_slack_ns,0.071348
fortepiano_eco1,max_delays_ns,64.999
fortepiano_eco1,multicycles,1
fortepiano_eco1,period_ns,8.333
fortepiano_eco1,power_mw,46.4624
fortepiano_eco1,setup_slack_ns,0.277344
fortepiano_eco1,synth_cells,37871
fortepiano_eco1,timed_endpoints,26719
fortepiano_eco1,wire_length_um,1.88241e+06
fortepiano_lags16,bench_latency_cycles,11
fortepiano_lags16,bench_sample_rate_msps,60.002
fortepiano_lags16,cell_area_um2,910384
fortepiano_lags16,core_area_um2,2.89323e+06
fortepiano_lags16,die_area_um2,5.85344e+06
fortepiano_lags16,excepted_endpoints,8223
fortepiano_lags16,exceptions,16
fortepiano_lags16,hold_slack_ns,0.098014
fortepiano_lags16,max_delays_ns,64.999
fortepiano_lags16,multicycles,1
fortepiano_lags16,period_ns,8.333
fortepiano_lags16,power_mw,40.7047
fortepiano_lags16,setup_slack_ns,0.155765
fortepiano_lags16,synth_cells,55544
fortepiano_lags16,timed_endpoints,32815
fortepiano_lags16,wire_length_um,2.73608e+06
