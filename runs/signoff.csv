name,figure,value
anise_evc-base,bench_hits_per_cycle,3.985
anise_evc-base,bench_single_bin_hits_per_cycle,4
anise_evc-base,bench_single_bin_lowest_bank_hits_per_cycle,4
anise_evc-base,bench_workload_end_ns,130541
anise_evc-base,bench_workload_start_ns,51041
anise_evc-base,cell_area_um2,1.58425e+06
anise_evc-base,core_area_um2,4.58533e+06
anise_evc-base,die_area_um2,4.70457e+06
anise_evc-base,excepted_endpoints,682
anise_evc-base,exceptions,14
anise_evc-base,hold_slack_ns,0.044458
anise_evc-base,max_delays_ns,7.5
anise_evc-base,period_ns,7.5
anise_evc-base,power_mw,57.4494
anise_evc-base,setup_slack_ns,0.391163
anise_evc-base,synth_cells,64559
anise_evc-base,timed_endpoints,71026
anise_evc-base,wire_length_um,6.22316e+06
anise_evc-eco,bench_hits_per_cycle,3.985
anise_evc-eco,bench_single_bin_hits_per_cycle,4
anise_evc-eco,bench_single_bin_lowest_bank_hits_per_cycle,4
anise_evc-eco,bench_workload_end_ns,130541
anise_evc-eco,bench_workload_start_ns,51041
anise_evc-eco,cell_area_um2,1.58507e+06
anise_evc-eco,core_area_um2,4.58533e+06
anise_evc-eco,die_area_um2,4.70457e+06
anise_evc-eco,excepted_endpoints,682
anise_evc-eco,exceptions,14
anise_evc-eco,hold_slack_ns,0.044458
anise_evc-eco,max_delays_ns,7.5
anise_evc-eco,period_ns,7.5
anise_evc-eco,power_mw,57.5185
anise_evc-eco,setup_slack_ns,0.391163
anise_evc-eco,synth_cells,64559
anise_evc-eco,timed_endpoints,71026
anise_evc-eco,wire_length_um,6.28807e+06
