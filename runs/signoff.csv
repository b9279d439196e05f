name,figure,value
umve,bench_cu_cycles,513
umve,bench_search_cycles,275
umve,cell_area_um2,7584.47
umve,core_area_um2,44352.4
umve,die_area_um2,44808.4
umve,excepted_endpoints,7100
umve,exceptions,32
umve,hold_slack_ns,0.005188
umve,max_delays_ns,6
umve,period_ns,1
umve,power_mw,96.1494
umve,setup_slack_ns,0.076996
umve,synth_cells,36454
umve,timed_endpoints,46522
umve,wire_length_um,454731
