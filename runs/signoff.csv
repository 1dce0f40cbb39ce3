name,figure,value
attitude_engine,bench_epochs_end_ns,1.73713e+06
attitude_engine,bench_epochs_start_ns,423134
attitude_engine,bench_filter_cycles,32560
attitude_engine,bench_filter_end_ns,1.97481e+06
attitude_engine,bench_filter_start_ns,1.73713e+06
attitude_engine,cell_area_um2,1.31983e+06
attitude_engine,core_area_um2,3.93703e+06
attitude_engine,die_area_um2,3.98946e+06
attitude_engine,excepted_endpoints,312
attitude_engine,exceptions,15
attitude_engine,hold_slack_ns,0.076555
attitude_engine,max_delays_ns,7.3
attitude_engine,period_ns,7.3
attitude_engine,power_mw,50.1425
attitude_engine,setup_slack_ns,0.198596
attitude_engine,synth_cells,65500
attitude_engine,timed_endpoints,50006
attitude_engine,wire_length_um,7.38165e+06
attitude_engine_eco,bench_epochs_end_ns,1.73713e+06
attitude_engine_eco,bench_epochs_start_ns,423134
attitude_engine_eco,bench_filter_cycles,32560
attitude_engine_eco,bench_filter_end_ns,1.97481e+06
attitude_engine_eco,bench_filter_start_ns,1.73713e+06
attitude_engine_eco,cell_area_um2,1.25161e+06
attitude_engine_eco,core_area_um2,3.93703e+06
attitude_engine_eco,die_area_um2,3.98946e+06
attitude_engine_eco,excepted_endpoints,324
attitude_engine_eco,exceptions,15
attitude_engine_eco,hold_slack_ns,0.06986
attitude_engine_eco,max_delays_ns,7.3
attitude_engine_eco,period_ns,7.3
attitude_engine_eco,power_mw,48.9896
attitude_engine_eco,setup_slack_ns,0.192027
attitude_engine_eco,synth_cells,63179
attitude_engine_eco,timed_endpoints,46654
attitude_engine_eco,wire_length_um,6.97077e+06
