name,figure,value
manaus_sf,bench_lookup_latency_cycles,6
manaus_sf,bench_lookups_per_kcycle,1000
manaus_sf,bench_retire_walk_cycles,4116
manaus_sf,cell_area_um2,6367.28
manaus_sf,core_area_um2,32068
manaus_sf,die_area_um2,33732.4
manaus_sf,excepted_endpoints,76
manaus_sf,exceptions,8
manaus_sf,hold_slack_ns,0.007574
manaus_sf,lookup_rate_glps,1.06724
manaus_sf,max_delays_ns,4.4
manaus_sf,period_ns,0.937
manaus_sf,power_mw,112.017
manaus_sf,setup_slack_ns,0.006064
manaus_sf,synth_cells,32093
manaus_sf,timed_endpoints,31614
manaus_sf,wire_length_um,407889
manaus_sf_1g2,bench_lookup_latency_cycles,6
manaus_sf_1g2,bench_lookups_per_kcycle,1000
manaus_sf_1g2,bench_retire_walk_cycles,4116
manaus_sf_1g2,bench_ue_retire_cycles,4
manaus_sf_1g2,cell_area_um2,6428.19
manaus_sf_1g2,core_area_um2,32068
manaus_sf_1g2,die_area_um2,33732.4
manaus_sf_1g2,excepted_endpoints,76
manaus_sf_1g2,exceptions,8
manaus_sf_1g2,hold_slack_ns,0.00289
manaus_sf_1g2,lookup_rate_glps,1.20048
manaus_sf_1g2,max_delays_ns,4.3014
manaus_sf_1g2,period_ns,0.833
manaus_sf_1g2,power_mw,122.531
manaus_sf_1g2,setup_slack_ns,0.005348
manaus_sf_1g2,synth_cells,32129
manaus_sf_1g2,timed_endpoints,31762
manaus_sf_1g2,wire_length_um,372751
manaus_sf_eco,bench_lookup_latency_cycles,6
manaus_sf_eco,bench_lookups_per_kcycle,1000
manaus_sf_eco,bench_retire_walk_cycles,4116
manaus_sf_eco,bench_ue_retire_cycles,4
manaus_sf_eco,cell_area_um2,6428.89
manaus_sf_eco,core_area_um2,32068
manaus_sf_eco,die_area_um2,33732.4
manaus_sf_eco,excepted_endpoints,76
manaus_sf_eco,exceptions,8
manaus_sf_eco,hold_slack_ns,0.007504
manaus_sf_eco,lookup_rate_glps,1.06724
manaus_sf_eco,max_delays_ns,4.4
manaus_sf_eco,period_ns,0.937
manaus_sf_eco,power_mw,109.465
manaus_sf_eco,setup_slack_ns,0.017248
manaus_sf_eco,synth_cells,32129
manaus_sf_eco,timed_endpoints,31796
manaus_sf_eco,wire_length_um,421715
