name,figure,value
manaus_sf,bench_lookup_latency_cycles,6
manaus_sf,bench_lookups_per_kcycle,1000
manaus_sf,bench_retire_walk_cycles,4116
manaus_sf,cell_area_um2,6390.12
manaus_sf,core_area_um2,32068
manaus_sf,die_area_um2,33732.4
manaus_sf,excepted_endpoints,48
manaus_sf,exceptions,6
manaus_sf,hold_slack_ns,0.005627
manaus_sf,lookup_rate_glps,1.06724
manaus_sf,max_delays_ns,0.5
manaus_sf,period_ns,0.937
manaus_sf,power_mw,111.972
manaus_sf,setup_slack_ns,0.009371
manaus_sf,synth_cells,32366
manaus_sf,timed_endpoints,31616
manaus_sf,wire_length_um,397371
manaus_sf_1g2,bench_lookup_latency_cycles,6
manaus_sf_1g2,bench_lookups_per_kcycle,1000
manaus_sf_1g2,bench_retire_walk_cycles,4116
manaus_sf_1g2,bench_ue_retire_cycles,4
manaus_sf_1g2,cell_area_um2,6439.5
manaus_sf_1g2,core_area_um2,32068
manaus_sf_1g2,die_area_um2,33732.4
manaus_sf_1g2,excepted_endpoints,48
manaus_sf_1g2,exceptions,6
manaus_sf_1g2,hold_slack_ns,0.004692
manaus_sf_1g2,lookup_rate_glps,1.20048
manaus_sf_1g2,max_delays_ns,0.5
manaus_sf_1g2,period_ns,0.833
manaus_sf_1g2,power_mw,122.527
manaus_sf_1g2,setup_slack_ns,0.00506
manaus_sf_1g2,synth_cells,32304
manaus_sf_1g2,timed_endpoints,31754
manaus_sf_1g2,wire_length_um,374807
manaus_sf_eco,bench_lookup_latency_cycles,6
manaus_sf_eco,bench_lookups_per_kcycle,1000
manaus_sf_eco,bench_retire_walk_cycles,4116
manaus_sf_eco,bench_ue_retire_cycles,4
manaus_sf_eco,cell_area_um2,6447.17
manaus_sf_eco,core_area_um2,32068
manaus_sf_eco,die_area_um2,33732.4
manaus_sf_eco,excepted_endpoints,48
manaus_sf_eco,exceptions,6
manaus_sf_eco,hold_slack_ns,0.008622
manaus_sf_eco,lookup_rate_glps,1.06724
manaus_sf_eco,max_delays_ns,0.5
manaus_sf_eco,period_ns,0.937
manaus_sf_eco,power_mw,109.427
manaus_sf_eco,setup_slack_ns,0.020289
manaus_sf_eco,synth_cells,32304
manaus_sf_eco,timed_endpoints,31792
manaus_sf_eco,wire_length_um,408671
