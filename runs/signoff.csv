name,figure,value
umve,bench_cu_cycles,513
umve,bench_search_cycles,275
umve,cell_area_um2,7514.94
umve,core_area_um2,44352.4
umve,die_area_um2,44808.4
umve,excepted_endpoints,7060
umve,exceptions,32
umve,hold_slack_ns,0.004009
umve,max_delays_ns,6
umve,period_ns,1
umve,power_mw,95.7922
umve,setup_slack_ns,0.062414
umve,synth_cells,36279
umve,timed_endpoints,46428
umve,wire_length_um,440180
