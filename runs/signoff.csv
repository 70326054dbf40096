name,figure,value
melrose_base,bench_branch_cycles,5
melrose_base,bench_cycles,48980
melrose_base,bench_ipc_permille,1000
melrose_base,bench_load_use_cycles,3
melrose_base,bench_mix_end_ns,467877
melrose_base,bench_mix_start_ns,81553
melrose_base,cell_area_um2,829230
melrose_base,core_area_um2,2.63932e+06
melrose_base,die_area_um2,2.704e+06
melrose_base,excepted_endpoints,606
melrose_base,exceptions,17
melrose_base,hold_slack_ns,0.019626
melrose_base,max_delays_ns,39.444
melrose_base,period_ns,8.194
melrose_base,power_mw,58.7547
melrose_base,setup_slack_ns,-0.113316
melrose_base,synth_cells,42888
melrose_base,timed_endpoints,34023
melrose_base,wire_length_um,3.74437e+06
melrose_base_eco1,bench_branch_cycles,5
melrose_base_eco1,bench_cycles,49041
melrose_base_eco1,bench_ipc_permille,1000
melrose_base_eco1,bench_load_use_cycles,3
melrose_base_eco1,bench_mix_end_ns,468377
melrose_base_eco1,bench_mix_start_ns,81522
melrose_base_eco1,cell_area_um2,811685
melrose_base_eco1,core_area_um2,2.63932e+06
melrose_base_eco1,die_area_um2,2.704e+06
melrose_base_eco1,excepted_endpoints,606
melrose_base_eco1,exceptions,17
melrose_base_eco1,hold_slack_ns,0.027624
melrose_base_eco1,max_delays_ns,39.444
melrose_base_eco1,period_ns,8.194
melrose_base_eco1,power_mw,60.3849
melrose_base_eco1,setup_slack_ns,0.140859
melrose_base_eco1,synth_cells,42962
melrose_base_eco1,timed_endpoints,34092
melrose_base_eco1,wire_length_um,3.63736e+06
melrose_final,bench_branch_cycles,5
melrose_final,bench_cycles,48980
melrose_final,bench_ipc_permille,1000
melrose_final,bench_load_use_cycles,3
melrose_final,bench_mix_end_ns,467877
melrose_final,bench_mix_start_ns,81553
melrose_final,cell_area_um2,864173
melrose_final,core_area_um2,2.63932e+06
melrose_final,die_area_um2,2.704e+06
melrose_final,excepted_endpoints,606
melrose_final,exceptions,17
melrose_final,hold_slack_ns,0.031755
melrose_final,max_delays_ns,39.444
melrose_final,period_ns,8.194
melrose_final,power_mw,59.8136
melrose_final,setup_slack_ns,0.164596
melrose_final,synth_cells,45774
melrose_final,timed_endpoints,34477
melrose_final,wire_length_um,3.8432e+06
melrose_final_eco1,bench_branch_cycles,5
melrose_final_eco1,bench_cycles,49041
melrose_final_eco1,bench_ipc_permille,1000
melrose_final_eco1,bench_load_use_cycles,3
melrose_final_eco1,bench_mix_end_ns,468377
melrose_final_eco1,bench_mix_start_ns,81522
melrose_final_eco1,cell_area_um2,872053
melrose_final_eco1,core_area_um2,2.63932e+06
melrose_final_eco1,die_area_um2,2.704e+06
melrose_final_eco1,excepted_endpoints,602
melrose_final_eco1,exceptions,17
melrose_final_eco1,hold_slack_ns,0.030604
melrose_final_eco1,max_delays_ns,39.444
melrose_final_eco1,period_ns,8.194
melrose_final_eco1,power_mw,64.8802
melrose_final_eco1,setup_slack_ns,0.090036
melrose_final_eco1,synth_cells,45901
melrose_final_eco1,timed_endpoints,34376
melrose_final_eco1,wire_length_um,3.99295e+06
