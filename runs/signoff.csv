name,figure,value
bank_partition,bench_cycles,7686
bank_partition,bench_ingress_ids_per_cycle,16
bank_partition,bench_ingress_random_ids_per_cycle,11.37
bank_partition,cell_area_um2,5890.32
bank_partition,core_area_um2,17783
bank_partition,die_area_um2,18363.8
bank_partition,excepted_endpoints,2052
bank_partition,exceptions,6
bank_partition,hold_slack_ns,0.00938
bank_partition,max_delays_ns,0.6667
bank_partition,period_ns,0.6667
bank_partition,power_mw,28.7399
bank_partition,setup_slack_ns,0.006685
bank_partition,synth_cells,27813
bank_partition,timed_endpoints,37396
bank_partition,wire_length_um,244942
frontier_builder,bench_cycles,7686
frontier_builder,bench_ingress_ids_per_cycle,16
frontier_builder,bench_ingress_random_ids_per_cycle,11.37
frontier_builder,cell_area_um2,9003.38
frontier_builder,core_area_um2,208874
frontier_builder,die_area_um2,210985
frontier_builder,excepted_endpoints,592
frontier_builder,exceptions,18
frontier_builder,hold_slack_ns,0.003341
frontier_builder,max_delays_ns,5.6667
frontier_builder,period_ns,0.6667
frontier_builder,power_mw,253.184
frontier_builder,setup_slack_ns,0.026334
frontier_builder,synth_cells,42684
frontier_builder,timed_endpoints,43134
frontier_builder,wire_length_um,851112
