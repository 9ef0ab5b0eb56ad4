name,figure,value
ivf_engine,bench_cycles,23110
ivf_engine,bench_list_end_ns,14359.4
ivf_engine,bench_list_stall_cycles,0
ivf_engine,bench_list_start_ns,4289.7
ivf_engine,bench_scan_cycles_per_kentry,2250
ivf_engine,bench_small_k1_cycles_per_kentry,2250
ivf_engine,bench_small_k1_stall_cycles,0
ivf_engine,bench_small_k4_cycles_per_kentry,2250
ivf_engine,bench_small_k4_stall_cycles,0
ivf_engine,cell_area_um2,11816.8
ivf_engine,core_area_um2,134381
ivf_engine,die_area_um2,137764
ivf_engine,excepted_endpoints,1584
ivf_engine,exceptions,25
ivf_engine,hold_slack_ns,-0.005136
ivf_engine,max_delays_ns,5.8333
ivf_engine,period_ns,0.8333
ivf_engine,power_mw,134.765
ivf_engine,setup_slack_ns,0.005144
ivf_engine,synth_cells,75601
ivf_engine,timed_endpoints,102778
ivf_engine,wire_length_um,949019
ivf_part,bench_cycles,23110
ivf_part,bench_list_end_ns,14359.4
ivf_part,bench_list_stall_cycles,0
ivf_part,bench_list_start_ns,4289.7
ivf_part,bench_scan_cycles_per_kentry,2250
ivf_part,bench_small_k1_cycles_per_kentry,2250
ivf_part,bench_small_k1_stall_cycles,0
ivf_part,bench_small_k4_cycles_per_kentry,2250
ivf_part,bench_small_k4_stall_cycles,0
ivf_part,cell_area_um2,3835.84
ivf_part,core_area_um2,10278.8
ivf_part,die_area_um2,10728
ivf_part,excepted_endpoints,0
ivf_part,exceptions,6
ivf_part,hold_slack_ns,0.008562
ivf_part,period_ns,0.8333
ivf_part,power_mw,17.4478
ivf_part,setup_slack_ns,0.027516
ivf_part,synth_cells,25868
ivf_part,timed_endpoints,27138
ivf_part,wire_length_um,151307
