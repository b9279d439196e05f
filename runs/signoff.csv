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
umve_1100,bench_cu_cycles,513
umve_1100,bench_search_cycles,275
umve_1100,cell_area_um2,7628.4
umve_1100,core_area_um2,44352.4
umve_1100,die_area_um2,44808.4
umve_1100,excepted_endpoints,7292
umve_1100,exceptions,32
umve_1100,hold_slack_ns,0.007702
umve_1100,max_delays_ns,5.909
umve_1100,period_ns,0.909
umve_1100,power_mw,86.041
umve_1100,setup_slack_ns,0.026737
umve_1100,synth_cells,36363
umve_1100,timed_endpoints,46687
umve_1100,wire_length_um,467435
umve_1100_metal,bench_cu_cycles,513
umve_1100_metal,bench_search_cycles,275
umve_1100_metal,cell_area_um2,7602.08
umve_1100_metal,core_area_um2,44352.4
umve_1100_metal,die_area_um2,44808.4
umve_1100_metal,excepted_endpoints,7238
umve_1100_metal,exceptions,32
umve_1100_metal,hold_slack_ns,0.006392
umve_1100_metal,max_delays_ns,5.909
umve_1100_metal,period_ns,0.909
umve_1100_metal,power_mw,85.8308
umve_1100_metal,setup_slack_ns,0.02397
umve_1100_metal,synth_cells,36211
umve_1100_metal,timed_endpoints,46682
umve_1100_metal,wire_length_um,453808
umve_eco,bench_cu_cycles,513
umve_eco,bench_search_cycles,275
umve_eco,cell_area_um2,7584.47
umve_eco,core_area_um2,44352.4
umve_eco,die_area_um2,44808.4
umve_eco,excepted_endpoints,7098
umve_eco,exceptions,32
umve_eco,hold_slack_ns,0.005188
umve_eco,max_delays_ns,6
umve_eco,period_ns,1
umve_eco,power_mw,96.1496
umve_eco,setup_slack_ns,0.076996
umve_eco,synth_cells,36222
umve_eco,timed_endpoints,46521
umve_eco,wire_length_um,454754
umve_w256,bench_cu_cycles,513
umve_w256,bench_search_cycles,275
umve_w256,cell_area_um2,7537.99
umve_w256,core_area_um2,44352.4
umve_w256,die_area_um2,44808.4
umve_w256,excepted_endpoints,7288
umve_w256,exceptions,32
umve_w256,hold_slack_ns,0.008364
umve_w256,max_delays_ns,5.909
umve_w256,period_ns,0.909
umve_w256,power_mw,79.1223
umve_w256,setup_slack_ns,0.025801
umve_w256,synth_cells,36457
umve_w256,timed_endpoints,46600
umve_w256,wire_length_um,408594
umve_w256_metal,bench_cu_cycles,513
umve_w256_metal,bench_search_cycles,275
umve_w256_metal,cell_area_um2,7606.14
umve_w256_metal,core_area_um2,44352.4
umve_w256_metal,die_area_um2,44808.4
umve_w256_metal,excepted_endpoints,7230
umve_w256_metal,exceptions,32
umve_w256_metal,hold_slack_ns,0.006541
umve_w256_metal,max_delays_ns,5.909
umve_w256_metal,period_ns,0.909
umve_w256_metal,power_mw,79.4428
umve_w256_metal,setup_slack_ns,0.020726
umve_w256_metal,synth_cells,36158
umve_w256_metal,timed_endpoints,46594
umve_w256_metal,wire_length_um,414019
