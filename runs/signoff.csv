name,figure,value
melrose_base,bench_branch_cycles,5
melrose_base,bench_cycles,48980
melrose_base,bench_ipc_permille,1000
melrose_base,bench_load_use_cycles,3
melrose_base,bench_mix_end_ns,467877
melrose_base,bench_mix_start_ns,81553
melrose_base,cell_area_um2,829669
melrose_base,core_area_um2,2.63932e+06
melrose_base,die_area_um2,2.704e+06
melrose_base,excepted_endpoints,606
melrose_base,exceptions,17
melrose_base,hold_slack_ns,0.015309
melrose_base,max_delays_ns,39.444
melrose_base,period_ns,8.194
melrose_base,power_mw,58.7598
melrose_base,setup_slack_ns,0.044691
melrose_base,synth_cells,42888
melrose_base,timed_endpoints,34023
melrose_base,wire_length_um,3.74652e+06
melrose_final,bench_branch_cycles,5
melrose_final,bench_cycles,48980
melrose_final,bench_ipc_permille,1000
melrose_final,bench_load_use_cycles,3
melrose_final,bench_mix_end_ns,467877
melrose_final,bench_mix_start_ns,81553
melrose_final,cell_area_um2,864315
melrose_final,core_area_um2,2.63932e+06
melrose_final,die_area_um2,2.704e+06
melrose_final,excepted_endpoints,606
melrose_final,exceptions,17
melrose_final,hold_slack_ns,0.031338
melrose_final,max_delays_ns,39.444
melrose_final,period_ns,8.194
melrose_final,power_mw,59.8108
melrose_final,setup_slack_ns,0.164508
melrose_final,synth_cells,45774
melrose_final,timed_endpoints,34477
melrose_final,wire_length_um,3.84382e+06
