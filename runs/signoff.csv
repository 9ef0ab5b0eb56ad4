name,figure,value
ivf_part,bench_cycles,22992
ivf_part,bench_list_end_ns,14236.8
ivf_part,bench_list_stall_cycles,0
ivf_part,bench_list_start_ns,4182.1
ivf_part,bench_scan_cycles_per_kentry,2250
ivf_part,cell_area_um2,3838.91
ivf_part,core_area_um2,10278.8
ivf_part,die_area_um2,10728
ivf_part,excepted_endpoints,0
ivf_part,exceptions,6
ivf_part,hold_slack_ns,0.007376
ivf_part,period_ns,0.8333
ivf_part,power_mw,17.4486
ivf_part,setup_slack_ns,0.018285
ivf_part,synth_cells,25868
ivf_part,timed_endpoints,27120
ivf_part,wire_length_um,152900
