name,figure,value
holbeach_atc,bench_hit_latency_cycles,6
holbeach_atc,bench_lookup_rate_pct,100
holbeach_atc,bench_max_hit_latency_cycles,6
holbeach_atc,bench_mixed_bound_pct,86
holbeach_atc,bench_mixed_rate_pct,88
holbeach_atc,bench_rate_miss_10_trip_50_pct,83
holbeach_atc,bench_rate_miss_10_trip_640_pct,79
holbeach_atc,bench_rate_miss_20_trip_50_pct,71
holbeach_atc,bench_rate_miss_50_trip_50_pct,50
holbeach_atc,bench_rate_miss_5_trip_640_pct,91
holbeach_atc,cell_area_um2,14079.8
holbeach_atc,core_area_um2,33732.4
holbeach_atc,die_area_um2,34578.7
holbeach_atc,excepted_endpoints,3404
holbeach_atc,exceptions,12
holbeach_atc,hold_slack_ns,0.003648
holbeach_atc,max_delays_ns,0.941
holbeach_atc,period_ns,0.941
holbeach_atc,power_mw,69.9342
holbeach_atc,setup_slack_ns,0.14103
holbeach_atc,synth_cells,78646
holbeach_atc,timed_endpoints,57374
holbeach_atc,wire_length_um,887630
holbeach_atc_eco,bench_hit_latency_cycles,6
holbeach_atc_eco,bench_lookup_rate_pct,100
holbeach_atc_eco,bench_max_hit_latency_cycles,6
holbeach_atc_eco,bench_mixed_bound_pct,86
holbeach_atc_eco,bench_mixed_rate_pct,88
holbeach_atc_eco,cell_area_um2,12520.9
holbeach_atc_eco,core_area_um2,33732.4
holbeach_atc_eco,die_area_um2,34578.7
holbeach_atc_eco,excepted_endpoints,3404
holbeach_atc_eco,exceptions,12
holbeach_atc_eco,hold_slack_ns,0.013684
holbeach_atc_eco,max_delays_ns,0.941
holbeach_atc_eco,period_ns,0.941
holbeach_atc_eco,power_mw,75.4511
holbeach_atc_eco,setup_slack_ns,0.013505
holbeach_atc_eco,synth_cells,79765
holbeach_atc_eco,timed_endpoints,57382
holbeach_atc_eco,wire_length_um,843388
holbeach_atc_fast,bench_hit_latency_cycles,6
holbeach_atc_fast,bench_lookup_rate_pct,100
holbeach_atc_fast,bench_max_hit_latency_cycles,6
holbeach_atc_fast,bench_mixed_bound_pct,86
holbeach_atc_fast,bench_mixed_rate_pct,88
holbeach_atc_fast,cell_area_um2,12855.4
holbeach_atc_fast,core_area_um2,33732.4
holbeach_atc_fast,die_area_um2,34578.7
holbeach_atc_fast,excepted_endpoints,3404
holbeach_atc_fast,exceptions,12
holbeach_atc_fast,hold_slack_ns,0.016133
holbeach_atc_fast,max_delays_ns,0.833
holbeach_atc_fast,period_ns,0.833
holbeach_atc_fast,power_mw,83.7274
holbeach_atc_fast,setup_slack_ns,0.042521
holbeach_atc_fast,synth_cells,81005
holbeach_atc_fast,timed_endpoints,57386
holbeach_atc_fast,wire_length_um,849811
holbeach_atc_fast_lp,bench_hit_latency_cycles,6
holbeach_atc_fast_lp,bench_lookup_rate_pct,100
holbeach_atc_fast_lp,bench_max_hit_latency_cycles,6
holbeach_atc_fast_lp,bench_mixed_bound_pct,86
holbeach_atc_fast_lp,bench_mixed_rate_pct,88
holbeach_atc_fast_lp,cell_area_um2,12765.4
holbeach_atc_fast_lp,core_area_um2,33732.4
holbeach_atc_fast_lp,die_area_um2,34578.7
holbeach_atc_fast_lp,excepted_endpoints,3404
holbeach_atc_fast_lp,exceptions,12
holbeach_atc_fast_lp,hold_slack_ns,0.003067
holbeach_atc_fast_lp,max_delays_ns,0.833
holbeach_atc_fast_lp,non_memory_power_mw,24.4259
holbeach_atc_fast_lp,period_ns,0.833
holbeach_atc_fast_lp,power_mw,78.6595
holbeach_atc_fast_lp,setup_slack_ns,0.026694
holbeach_atc_fast_lp,synth_cells,74455
holbeach_atc_fast_lp,timed_endpoints,58234
holbeach_atc_fast_lp,wire_length_um,836888
holbeach_atc_fast_spares,bench_hit_latency_cycles,6
holbeach_atc_fast_spares,bench_lookup_rate_pct,100
holbeach_atc_fast_spares,bench_max_hit_latency_cycles,6
holbeach_atc_fast_spares,bench_mixed_bound_pct,86
holbeach_atc_fast_spares,bench_mixed_rate_pct,88
holbeach_atc_fast_spares,bench_rate_miss_10_trip_50_pct,83
holbeach_atc_fast_spares,bench_rate_miss_10_trip_640_pct,79
holbeach_atc_fast_spares,bench_rate_miss_20_trip_50_pct,71
holbeach_atc_fast_spares,bench_rate_miss_50_trip_50_pct,50
holbeach_atc_fast_spares,bench_rate_miss_5_trip_640_pct,91
holbeach_atc_fast_spares,cell_area_um2,14079.8
holbeach_atc_fast_spares,core_area_um2,33732.4
holbeach_atc_fast_spares,die_area_um2,34578.7
holbeach_atc_fast_spares,excepted_endpoints,3626
holbeach_atc_fast_spares,exceptions,12
holbeach_atc_fast_spares,hold_slack_ns,0.003648
holbeach_atc_fast_spares,max_delays_ns,0.833
holbeach_atc_fast_spares,non_memory_power_mw,22.7379
holbeach_atc_fast_spares,period_ns,0.833
holbeach_atc_fast_spares,power_mw,76.9711
holbeach_atc_fast_spares,setup_slack_ns,0.03627
holbeach_atc_fast_spares,synth_cells,78646
holbeach_atc_fast_spares,timed_endpoints,72580
holbeach_atc_fast_spares,wire_length_um,887339
holbeach_atc_fast_spares_trial,bench_hit_latency_cycles,6
holbeach_atc_fast_spares_trial,bench_lookup_rate_pct,100
holbeach_atc_fast_spares_trial,bench_max_hit_latency_cycles,6
holbeach_atc_fast_spares_trial,bench_mixed_bound_pct,86
holbeach_atc_fast_spares_trial,bench_mixed_rate_pct,88
holbeach_atc_fast_spares_trial,cell_area_um2,13140.9
holbeach_atc_fast_spares_trial,core_area_um2,33732.4
holbeach_atc_fast_spares_trial,die_area_um2,34578.7
holbeach_atc_fast_spares_trial,excepted_endpoints,3404
holbeach_atc_fast_spares_trial,exceptions,12
holbeach_atc_fast_spares_trial,hold_slack_ns,0.016086
holbeach_atc_fast_spares_trial,max_delays_ns,0.833
holbeach_atc_fast_spares_trial,non_memory_power_mw,25.4923
holbeach_atc_fast_spares_trial,period_ns,0.833
holbeach_atc_fast_spares_trial,power_mw,79.7257
holbeach_atc_fast_spares_trial,setup_slack_ns,0.01865
holbeach_atc_fast_spares_trial,synth_cells,74455
holbeach_atc_fast_spares_trial,timed_endpoints,58880
holbeach_atc_fast_spares_trial,wire_length_um,848489
