name,figure,value
bield,bench_bank0_accesses_per_kcycle,155
bield,bench_bank1_accesses_per_kcycle,154
bield,bench_bank2_accesses_per_kcycle,156
bield,bench_bank3_accesses_per_kcycle,155
bield,bench_bank4_accesses_per_kcycle,154
bield,bench_bank5_accesses_per_kcycle,155
bield,bench_bank6_accesses_per_kcycle,154
bield,bench_bank7_accesses_per_kcycle,154
bield,bench_events,905
bield,bench_hits_delivered,17386
bield,bench_hits_lost,0
bield,bench_readout_hits_per_kcycle,378
bield,bench_sustained_cycles,19970
bield,bench_triggers_dropped,39
bield,cell_area_um2,905259
bield,core_area_um2,5.9068e+06
bield,die_area_um2,9.67832e+06
bield,excepted_endpoints,15214
bield,exceptions,23
bield,hold_slack_ns,0.031033
bield,max_delays_ns,10
bield,period_ns,10
bield,power_mw,86.355
bield,setup_slack_ns,0.085332
bield,synth_cells,40403
bield,timed_endpoints,43232
bield,wire_length_um,4.7851e+06
bield-eco1,bench_bank0_accesses_per_kcycle,156
bield-eco1,bench_bank1_accesses_per_kcycle,155
bield-eco1,bench_bank2_accesses_per_kcycle,157
bield-eco1,bench_bank3_accesses_per_kcycle,156
bield-eco1,bench_bank4_accesses_per_kcycle,156
bield-eco1,bench_bank5_accesses_per_kcycle,156
bield-eco1,bench_bank6_accesses_per_kcycle,155
bield-eco1,bench_bank7_accesses_per_kcycle,155
bield-eco1,bench_events,925
bield-eco1,bench_hits_delivered,17766
bield-eco1,bench_hits_lost,0
bield-eco1,bench_readout_hits_per_kcycle,386
bield-eco1,bench_sustained_cycles,19970
bield-eco1,bench_triggers_dropped,19
bield-eco1,cell_area_um2,915773
bield-eco1,core_area_um2,5.9068e+06
bield-eco1,die_area_um2,9.67832e+06
bield-eco1,excepted_endpoints,15078
bield-eco1,exceptions,23
bield-eco1,hold_slack_ns,0.016339
bield-eco1,max_delays_ns,10
bield-eco1,period_ns,10
bield-eco1,power_mw,87.7498
bield-eco1,setup_slack_ns,0.071197
bield-eco1,synth_cells,41052
bield-eco1,timed_endpoints,43256
bield-eco1,wire_length_um,4.96952e+06
