name,figure,value
demura,bench_pixels_per_clock,2
demura,bench_workload_bank0_reads,2600
demura,bench_workload_bank0_writes,321
demura,bench_workload_bank1_reads,2600
demura,bench_workload_bank1_writes,321
demura,bench_workload_bank2_reads,5200
demura,bench_workload_bank2_writes,0
demura,bench_workload_bank3_reads,5200
demura,bench_workload_bank3_writes,0
demura,bench_workload_bank4_reads,5200
demura,bench_workload_bank4_writes,0
demura,bench_workload_clocks,21760
demura,bench_workload_end_ns,384649
demura,bench_workload_line_clocks,1360
demura,bench_workload_rows,2
demura,bench_workload_start_ns,204433
demura,bench_workload_words,642
demura,cell_area_um2,938408
demura,core_area_um2,2.81385e+06
demura,die_area_um2,2.89201e+06
demura,excepted_endpoints,11326
demura,exceptions,10
demura,hold_slack_ns,0.00655
demura,max_delays_ns,68.2815
demura,period_ns,8.2815
demura,power_mw,67.1595
demura,setup_slack_ns,0.05332
demura,synth_cells,57432
demura,timed_endpoints,33530
demura,wire_length_um,3.94832e+06
demura_eco,bench_pixels_per_clock,2
demura_eco,bench_workload_bank0_reads,2600
demura_eco,bench_workload_bank0_writes,321
demura_eco,bench_workload_bank1_reads,2600
demura_eco,bench_workload_bank1_writes,321
demura_eco,bench_workload_bank2_reads,5200
demura_eco,bench_workload_bank2_writes,0
demura_eco,bench_workload_bank3_reads,5200
demura_eco,bench_workload_bank3_writes,0
demura_eco,bench_workload_bank4_reads,5200
demura_eco,bench_workload_bank4_writes,0
demura_eco,bench_workload_clocks,22528
demura_eco,bench_workload_end_ns,384624
demura_eco,bench_workload_line_clocks,1408
demura_eco,bench_workload_rows,2
demura_eco,bench_workload_start_ns,204400
demura_eco,bench_workload_words,642
demura_eco,cell_area_um2,938640
demura_eco,core_area_um2,2.81385e+06
demura_eco,die_area_um2,2.89201e+06
demura_eco,excepted_endpoints,11326
demura_eco,exceptions,10
demura_eco,hold_slack_ns,0.006567
demura_eco,max_delays_ns,68
demura_eco,period_ns,8
demura_eco,power_mw,67.4029
demura_eco,setup_slack_ns,0.086488
demura_eco,synth_cells,57432
demura_eco,timed_endpoints,33530
demura_eco,wire_length_um,3.94835e+06
demura_eco_fix,bench_pixels_per_clock,2
demura_eco_fix,bench_workload_bank0_reads,2600
demura_eco_fix,bench_workload_bank0_writes,321
demura_eco_fix,bench_workload_bank1_reads,2600
demura_eco_fix,bench_workload_bank1_writes,321
demura_eco_fix,bench_workload_bank2_reads,5200
demura_eco_fix,bench_workload_bank2_writes,0
demura_eco_fix,bench_workload_bank3_reads,5200
demura_eco_fix,bench_workload_bank3_writes,0
demura_eco_fix,bench_workload_bank4_reads,5200
demura_eco_fix,bench_workload_bank4_writes,0
demura_eco_fix,bench_workload_clocks,22528
demura_eco_fix,bench_workload_end_ns,384624
demura_eco_fix,bench_workload_line_clocks,1408
demura_eco_fix,bench_workload_rows,2
demura_eco_fix,bench_workload_start_ns,204400
demura_eco_fix,bench_workload_words,642
demura_eco_fix,cell_area_um2,909432
demura_eco_fix,core_area_um2,2.81385e+06
demura_eco_fix,die_area_um2,2.89201e+06
demura_eco_fix,excepted_endpoints,11182
demura_eco_fix,exceptions,10
demura_eco_fix,hold_slack_ns,0.020471
demura_eco_fix,max_delays_ns,68
demura_eco_fix,period_ns,8
demura_eco_fix,power_mw,75.3066
demura_eco_fix,setup_slack_ns,0.102673
demura_eco_fix,synth_cells,56928
demura_eco_fix,timed_endpoints,33022
demura_eco_fix,wire_length_um,3.93785e+06
demura_fix,bench_pixels_per_clock,2
demura_fix,bench_workload_bank0_reads,2600
demura_fix,bench_workload_bank0_writes,321
demura_fix,bench_workload_bank1_reads,2600
demura_fix,bench_workload_bank1_writes,321
demura_fix,bench_workload_bank2_reads,5200
demura_fix,bench_workload_bank2_writes,0
demura_fix,bench_workload_bank3_reads,5200
demura_fix,bench_workload_bank3_writes,0
demura_fix,bench_workload_bank4_reads,5200
demura_fix,bench_workload_bank4_writes,0
demura_fix,bench_workload_clocks,21760
demura_fix,bench_workload_end_ns,384649
demura_fix,bench_workload_line_clocks,1360
demura_fix,bench_workload_rows,2
demura_fix,bench_workload_start_ns,204433
demura_fix,bench_workload_words,642
demura_fix,cell_area_um2,909328
demura_fix,core_area_um2,2.81385e+06
demura_fix,die_area_um2,2.89201e+06
demura_fix,excepted_endpoints,11182
demura_fix,exceptions,10
demura_fix,hold_slack_ns,0.020471
demura_fix,max_delays_ns,68.2815
demura_fix,period_ns,8.2815
demura_fix,power_mw,74.7958
demura_fix,setup_slack_ns,0.123795
demura_fix,synth_cells,56928
demura_fix,timed_endpoints,33022
demura_fix,wire_length_um,3.93773e+06
