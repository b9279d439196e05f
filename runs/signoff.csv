name,figure,value
umve,bench_cu_cycles,513
umve,bench_search_cycles,275
umve,cell_area_um2,7743.09
umve,core_area_um2,44352.4
umve,die_area_um2,44808.4
umve,excepted_endpoints,8396
umve,exceptions,32
umve,hold_slack_ns,0.006306
umve,max_delays_ns,6
umve,period_ns,1
umve,power_mw,95.8019
umve,setup_slack_ns,0.0215
umve,synth_cells,35757
umve,timed_endpoints,46185
umve,wire_length_um,440714
