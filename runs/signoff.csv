name,figure,value
anise_evc-base,bench_hits_per_cycle,3.988
anise_evc-base,bench_single_bin_hits_per_cycle,4
anise_evc-base,bench_single_bin_lowest_bank_hits_per_cycle,4
anise_evc-base,bench_workload_end_ns,130594
anise_evc-base,bench_workload_start_ns,51041
anise_evc-base,cell_area_um2,2.27155e+06
anise_evc-base,core_area_um2,5.99858e+06
anise_evc-base,die_area_um2,6.13481e+06
anise_evc-base,excepted_endpoints,682
anise_evc-base,exceptions,14
anise_evc-base,hold_slack_ns,0.045526
anise_evc-base,max_delays_ns,7.5
anise_evc-base,period_ns,7.5
anise_evc-base,power_mw,98.3408
anise_evc-base,setup_slack_ns,0.268966
anise_evc-base,synth_cells,96590
anise_evc-base,timed_endpoints,96045
anise_evc-base,wire_length_um,7.83983e+06
anise_evc-eco,bench_hits_per_cycle,3.988
anise_evc-eco,bench_single_bin_hits_per_cycle,4
anise_evc-eco,bench_single_bin_lowest_bank_hits_per_cycle,4
anise_evc-eco,bench_workload_end_ns,130594
anise_evc-eco,bench_workload_start_ns,51041
anise_evc-eco,cell_area_um2,2.27278e+06
anise_evc-eco,core_area_um2,5.99858e+06
anise_evc-eco,die_area_um2,6.13481e+06
anise_evc-eco,excepted_endpoints,682
anise_evc-eco,exceptions,14
anise_evc-eco,hold_slack_ns,0.045533
anise_evc-eco,max_delays_ns,7.5
anise_evc-eco,period_ns,7.5
anise_evc-eco,power_mw,98.4216
anise_evc-eco,setup_slack_ns,0.271708
anise_evc-eco,synth_cells,96590
anise_evc-eco,timed_endpoints,96045
anise_evc-eco,wire_length_um,7.91719e+06
