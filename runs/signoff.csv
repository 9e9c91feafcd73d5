name,figure,value
bank_partition,bench_cycles,7505
bank_partition,bench_ingress_ids_per_cycle,16
bank_partition,bench_ingress_random_ids_per_cycle,11.37
bank_partition,cell_area_um2,5868.97
bank_partition,core_area_um2,17783
bank_partition,die_area_um2,18363.8
bank_partition,excepted_endpoints,2052
bank_partition,exceptions,6
bank_partition,hold_slack_ns,0.008758
bank_partition,max_delays_ns,0.7407
bank_partition,period_ns,0.7407
bank_partition,power_mw,47.8155
bank_partition,setup_slack_ns,0.037638
bank_partition,synth_cells,31082
bank_partition,timed_endpoints,37380
bank_partition,wire_length_um,238911
frontier_builder,bench_cycles,7505
frontier_builder,bench_ingress_ids_per_cycle,16
frontier_builder,bench_ingress_random_ids_per_cycle,11.37
frontier_builder,cell_area_um2,9324.01
frontier_builder,core_area_um2,208874
frontier_builder,die_area_um2,210985
frontier_builder,excepted_endpoints,588
frontier_builder,exceptions,18
frontier_builder,hold_slack_ns,0.005654
frontier_builder,max_delays_ns,5.7407
frontier_builder,period_ns,0.7407
frontier_builder,power_mw,402.742
frontier_builder,setup_slack_ns,0.024529
frontier_builder,synth_cells,42285
frontier_builder,timed_endpoints,42934
frontier_builder,wire_length_um,842472
frontier_builder_eco,bench_cycles,7505
frontier_builder_eco,bench_ingress_ids_per_cycle,16
frontier_builder_eco,bench_ingress_random_ids_per_cycle,11.37
frontier_builder_eco,cell_area_um2,9272.28
frontier_builder_eco,core_area_um2,208874
frontier_builder_eco,die_area_um2,210985
frontier_builder_eco,excepted_endpoints,592
frontier_builder_eco,exceptions,18
frontier_builder_eco,hold_slack_ns,0.005532
frontier_builder_eco,max_delays_ns,5.7407
frontier_builder_eco,period_ns,0.7407
frontier_builder_eco,power_mw,402.744
frontier_builder_eco,setup_slack_ns,0.024367
frontier_builder_eco,synth_cells,42181
frontier_builder_eco,timed_endpoints,42940
frontier_builder_eco,wire_length_um,844788
