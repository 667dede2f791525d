name,figure,value
pim_partition,bench_chain_return_to_request_cycles_max,7
pim_partition,bench_cycles,12999
pim_partition,bench_partition_alu_bits_per_cycle,256
pim_partition,bench_partition_gather_elements_per_cycle,4
pim_partition,bench_partition_gather_elements_per_cycle_l48,4
pim_partition,bench_partition_random_gather_elements_per_cycle,1.533
pim_partition,bench_partition_scatter_elements_per_cycle,4
pim_partition,bench_release_return_to_request_cycles_max,7
pim_partition,bench_starve_old_gather_cycles,89
pim_partition,cell_area_um2,13006.6
pim_partition,core_area_um2,27036.2
pim_partition,die_area_um2,27551.3
pim_partition,excepted_endpoints,148
pim_partition,exceptions,10
pim_partition,hold_slack_ns,-0.006885
pim_partition,max_delays_ns,1.111
pim_partition,period_ns,1.111
pim_partition,power_mw,71.8964
pim_partition,setup_slack_ns,-0.144296
pim_partition,synth_cells,77283
pim_partition,timed_endpoints,60024
pim_partition,wire_length_um,865110
pim_partition_eco,bench_chain_return_to_request_cycles_max,7
pim_partition_eco,bench_cycles,12999
pim_partition_eco,bench_partition_alu_bits_per_cycle,256
pim_partition_eco,bench_partition_gather_elements_per_cycle,4
pim_partition_eco,bench_partition_gather_elements_per_cycle_l48,4
pim_partition_eco,bench_partition_random_gather_elements_per_cycle,1.533
pim_partition_eco,bench_partition_scatter_elements_per_cycle,4
pim_partition_eco,bench_release_return_to_request_cycles_max,7
pim_partition_eco,bench_starve_old_gather_cycles,89
pim_partition_eco,cell_area_um2,13007.7
pim_partition_eco,core_area_um2,27036.2
pim_partition_eco,die_area_um2,27551.3
pim_partition_eco,excepted_endpoints,148
pim_partition_eco,exceptions,10
pim_partition_eco,hold_slack_ns,-0.007082
pim_partition_eco,max_delays_ns,1.111
pim_partition_eco,period_ns,1.111
pim_partition_eco,power_mw,71.8972
pim_partition_eco,setup_slack_ns,-0.116269
pim_partition_eco,synth_cells,77347
pim_partition_eco,timed_endpoints,60024
pim_partition_eco,wire_length_um,865191
pim_top,bench_chain_return_to_request_cycles_max,7
pim_top,bench_cycles,12999
pim_top,bench_partition_alu_bits_per_cycle,256
pim_top,bench_partition_gather_elements_per_cycle,4
pim_top,bench_partition_gather_elements_per_cycle_l48,4
pim_top,bench_partition_random_gather_elements_per_cycle,1.533
pim_top,bench_partition_scatter_elements_per_cycle,4
pim_top,bench_release_return_to_request_cycles_max,7
pim_top,bench_starve_old_gather_cycles,89
pim_top,cell_area_um2,8113.92
pim_top,core_area_um2,268570
pim_top,die_area_um2,271253
pim_top,excepted_endpoints,32
pim_top,exceptions,18
pim_top,hold_slack_ns,-0.179209
pim_top,max_delays_ns,1.111
pim_top,period_ns,1.111
pim_top,power_mw,595.673
pim_top,setup_slack_ns,-0.137469
pim_top,synth_cells,38521
pim_top,timed_endpoints,51272
pim_top,wire_length_um,1.06217e+06
