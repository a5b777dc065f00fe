name,figure,value
greenstone_pf,bench_bank_busy_pct,39.6
greenstone_pf,bench_chain_conflicts_per_kcycle,69.9
greenstone_pf,bench_chain_history_reads_per_kcycle,2955
greenstone_pf,bench_chain_walks_per_kcycle,184.7
greenstone_pf,bench_conflicts_per_kcycle,0
greenstone_pf,bench_cycles,6646
greenstone_pf,bench_history_reads_per_kcycle,2667.6
greenstone_pf,bench_prefetch_port_peak_per_kcycle,666.7
greenstone_pf,bench_prefetches_per_kcycle,665.5
greenstone_pf,bench_train_events_per_kcycle,500
greenstone_pf,bench_walk_depth_mean,16.05
greenstone_pf,bench_walks_per_kcycle,166.2
greenstone_pf,cell_area_um2,5734.61
greenstone_pf,core_area_um2,23045.7
greenstone_pf,die_area_um2,24880.7
greenstone_pf,excepted_endpoints,222
greenstone_pf,exceptions,20
greenstone_pf,hold_slack_ns,0.004852
greenstone_pf,max_delays_ns,1.111
greenstone_pf,period_ns,1.111
greenstone_pf,power_mw,31.3755
greenstone_pf,setup_slack_ns,0.000361
greenstone_pf,synth_cells,34546
greenstone_pf,timed_endpoints,28270
greenstone_pf,wire_length_um,305778
