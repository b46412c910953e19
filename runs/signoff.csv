name,figure,value
bmr,bench_half_end_ns,62284.4
bmr,bench_half_start_ns,22284.4
bmr,bench_idle_end_ns,15628.1
bmr,bench_idle_start_ns,3128.12
bmr,bench_lane_passes,2
bmr,bench_latency_cycles,981
bmr,bench_pair_cycles,632
bmr,bench_power_end_ns,88509.4
bmr,bench_power_start_ns,58509.4
bmr,cell_area_um2,1.80834e+06
bmr,core_area_um2,5.44836e+06
bmr,die_area_um2,5.55305e+06
bmr,excepted_endpoints,3596
bmr,exceptions,22
bmr,hold_slack_ns,0.087526
bmr,latency_margin,213
bmr,max_delays_ns,180.625
bmr,pair_cycle_margin,280
bmr,period_ns,6.25
bmr,power_mw,66.0655
bmr,setup_slack_ns,0.296313
bmr,synth_cells,120055
bmr,timed_endpoints,85788
bmr,wire_length_um,7.09676e+06
bmr_eco1,bench_half_end_ns,62284.4
bmr_eco1,bench_half_start_ns,22284.4
bmr_eco1,bench_idle_end_ns,15628.1
bmr_eco1,bench_idle_start_ns,3128.12
bmr_eco1,bench_lane_passes,2
bmr_eco1,bench_latency_cycles,981
bmr_eco1,bench_pair_cycles,632
bmr_eco1,bench_power_end_ns,88509.4
bmr_eco1,bench_power_start_ns,58509.4
bmr_eco1,cell_area_um2,1.79689e+06
bmr_eco1,core_area_um2,5.44836e+06
bmr_eco1,die_area_um2,5.55305e+06
bmr_eco1,excepted_endpoints,3100
bmr_eco1,exceptions,22
bmr_eco1,hold_slack_ns,0.084869
bmr_eco1,latency_margin,213
bmr_eco1,max_delays_ns,180.625
bmr_eco1,pair_cycle_margin,280
bmr_eco1,period_ns,6.25
bmr_eco1,power_mw,64.643
bmr_eco1,setup_slack_ns,0.030412
bmr_eco1,synth_cells,120114
bmr_eco1,timed_endpoints,84768
bmr_eco1,wire_length_um,7.37219e+06
