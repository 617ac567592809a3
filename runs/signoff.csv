name,figure,value
fortepiano,bench_latency_cycles,11
fortepiano,bench_sample_rate_msps,60.002
fortepiano,cell_area_um2,704203
fortepiano,core_area_um2,2.50785e+06
fortepiano,core_power_mw,20.1063
fortepiano,die_area_um2,5.3312e+06
fortepiano,excepted_endpoints,6941
fortepiano,exceptions,16
fortepiano,hold_slack_ns,0.094667
fortepiano,max_delays_ns,64.999
fortepiano,multicycles,1
fortepiano,period_ns,8.333
fortepiano,power_mw,39.7831
fortepiano,setup_slack_ns,0.16568
fortepiano,synth_cells,41825
fortepiano,timed_endpoints,27231
fortepiano,wire_length_um,2.05599e+06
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
fortepiano_lags16,cell_area_um2,908202
fortepiano_lags16,core_area_um2,2.89323e+06
fortepiano_lags16,die_area_um2,5.85344e+06
fortepiano_lags16,excepted_endpoints,8225
fortepiano_lags16,exceptions,16
fortepiano_lags16,hold_slack_ns,0.086268
fortepiano_lags16,max_delays_ns,64.999
fortepiano_lags16,multicycles,1
fortepiano_lags16,period_ns,8.333
fortepiano_lags16,power_mw,40.4626
fortepiano_lags16,setup_slack_ns,0.143053
fortepiano_lags16,synth_cells,55519
fortepiano_lags16,timed_endpoints,32845
fortepiano_lags16,wire_length_um,2.72326e+06
