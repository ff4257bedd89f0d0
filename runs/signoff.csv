name,figure,value
demura,bench_pixels_per_clock,2
demura,bench_workload_end_ns,215843
demura,bench_workload_start_ns,24216.6
demura,cell_area_um2,897792
demura,core_area_um2,2.81385e+06
demura,die_area_um2,2.89201e+06
demura,excepted_endpoints,11174
demura,exceptions,10
demura,hold_slack_ns,0.021663
demura,max_delays_ns,68.2815
demura,period_ns,8.2815
demura,power_mw,70.2342
demura,setup_slack_ns,0.051871
demura,synth_cells,56927
demura,timed_endpoints,32868
demura,wire_length_um,3.91567e+06
demura_eco,bench_pixels_per_clock,2
demura_eco,bench_workload_end_ns,208503
demura_eco,bench_workload_start_ns,23408
demura_eco,cell_area_um2,897854
demura_eco,core_area_um2,2.81385e+06
demura_eco,die_area_um2,2.89201e+06
demura_eco,excepted_endpoints,11174
demura_eco,exceptions,10
demura_eco,hold_slack_ns,0.021663
demura_eco,max_delays_ns,68
demura_eco,period_ns,8
demura_eco,power_mw,72.6814
demura_eco,setup_slack_ns,0.096241
demura_eco,synth_cells,56927
demura_eco,timed_endpoints,32868
demura_eco,wire_length_um,3.9157e+06
