name,figure,value
uakari_crw,bench_cycles,6842
uakari_crw,bench_entries_per_cycle,2
uakari_crw,bench_window_end_ns,5652.56
uakari_crw,bench_window_start_ns,2010.88
uakari_crw,cell_area_um2,12021.8
uakari_crw,core_area_um2,24292.5
uakari_crw,die_area_um2,24984.7
uakari_crw,die_aspect_ratio,1.5
uakari_crw,excepted_endpoints,928
uakari_crw,exceptions,6
uakari_crw,hold_slack_ns,0.008886
uakari_crw,max_delays_ns,0.888
uakari_crw,period_ns,0.888
uakari_crw,power_mw,36.8385
uakari_crw,setup_slack_ns,0.02869
uakari_crw,synth_cells,59503
uakari_crw,timed_endpoints,67576
uakari_crw,wire_length_um,436912
uakari_crw-eco,bench_cycles,6842
uakari_crw-eco,bench_entries_per_cycle,2
uakari_crw-eco,bench_window_end_ns,5652.56
uakari_crw-eco,bench_window_start_ns,2010.88
uakari_crw-eco,cell_area_um2,12020.1
uakari_crw-eco,core_area_um2,24292.5
uakari_crw-eco,die_area_um2,24984.7
uakari_crw-eco,die_aspect_ratio,1.5
uakari_crw-eco,excepted_endpoints,936
uakari_crw-eco,exceptions,6
uakari_crw-eco,hold_slack_ns,0.008872
uakari_crw-eco,max_delays_ns,0.888
uakari_crw-eco,period_ns,0.888
uakari_crw-eco,power_mw,36.8444
uakari_crw-eco,setup_slack_ns,0.02869
uakari_crw-eco,synth_cells,59454
uakari_crw-eco,timed_endpoints,67570
uakari_crw-eco,wire_length_um,437016
uakari_crw_1200,bench_cycles,6868
uakari_crw_1200,bench_entries_per_cycle,2
uakari_crw_1200,bench_window_end_ns,5320.5
uakari_crw_1200,bench_window_start_ns,1900.27
uakari_crw_1200,cell_area_um2,13161.4
uakari_crw_1200,core_area_um2,24292.5
uakari_crw_1200,die_area_um2,24984.7
uakari_crw_1200,die_aspect_ratio,1.5
uakari_crw_1200,excepted_endpoints,936
uakari_crw_1200,exceptions,6
uakari_crw_1200,hold_slack_ns,0.009155
uakari_crw_1200,max_delays_ns,0.833
uakari_crw_1200,period_ns,0.833
uakari_crw_1200,power_mw,39.0212
uakari_crw_1200,setup_slack_ns,0.012476
uakari_crw_1200,synth_cells,64836
uakari_crw_1200,timed_endpoints,67570
uakari_crw_1200,wire_length_um,446668
uakari_crw_1200-eco,bench_cycles,6868
uakari_crw_1200-eco,bench_entries_per_cycle,2
uakari_crw_1200-eco,bench_window_end_ns,5320.5
uakari_crw_1200-eco,bench_window_start_ns,1900.27
uakari_crw_1200-eco,cell_area_um2,13161.4
uakari_crw_1200-eco,core_area_um2,24292.5
uakari_crw_1200-eco,die_area_um2,24984.7
uakari_crw_1200-eco,die_aspect_ratio,1.5
uakari_crw_1200-eco,excepted_endpoints,940
uakari_crw_1200-eco,exceptions,6
uakari_crw_1200-eco,hold_slack_ns,0.009155
uakari_crw_1200-eco,max_delays_ns,0.833
uakari_crw_1200-eco,period_ns,0.833
uakari_crw_1200-eco,power_mw,39.0244
uakari_crw_1200-eco,setup_slack_ns,0.012472
uakari_crw_1200-eco,synth_cells,64967
uakari_crw_1200-eco,timed_endpoints,67574
uakari_crw_1200-eco,wire_length_um,446862
uakari_crw_1200-recovery,bench_cycles,6868
uakari_crw_1200-recovery,bench_entries_per_cycle,2
uakari_crw_1200-recovery,bench_window_end_ns,5320.5
uakari_crw_1200-recovery,bench_window_start_ns,1900.27
uakari_crw_1200-recovery,cell_area_um2,12523.4
uakari_crw_1200-recovery,core_area_um2,24292.5
uakari_crw_1200-recovery,die_area_um2,24984.7
uakari_crw_1200-recovery,die_aspect_ratio,1.5
uakari_crw_1200-recovery,excepted_endpoints,940
uakari_crw_1200-recovery,exceptions,6
uakari_crw_1200-recovery,hold_slack_ns,0.010417
uakari_crw_1200-recovery,max_delays_ns,0.833
uakari_crw_1200-recovery,period_ns,0.833
uakari_crw_1200-recovery,power_mw,38.6449
uakari_crw_1200-recovery,setup_slack_ns,0.023649
uakari_crw_1200-recovery,synth_cells,64967
uakari_crw_1200-recovery,timed_endpoints,67574
uakari_crw_1200-recovery,wire_length_um,427986
uakari_crw_1200-reset,bench_cycles,6868
uakari_crw_1200-reset,bench_entries_per_cycle,2
uakari_crw_1200-reset,bench_window_end_ns,5320.5
uakari_crw_1200-reset,bench_window_start_ns,1900.27
uakari_crw_1200-reset,cell_area_um2,12523.4
uakari_crw_1200-reset,core_area_um2,24292.5
uakari_crw_1200-reset,die_area_um2,24984.7
uakari_crw_1200-reset,die_aspect_ratio,1.5
uakari_crw_1200-reset,excepted_endpoints,940
uakari_crw_1200-reset,exceptions,6
uakari_crw_1200-reset,hold_slack_ns,0.010417
uakari_crw_1200-reset,max_delays_ns,0.833
uakari_crw_1200-reset,period_ns,0.833
uakari_crw_1200-reset,power_mw,38.629
uakari_crw_1200-reset,setup_slack_ns,0.023649
uakari_crw_1200-reset,synth_cells,65007
uakari_crw_1200-reset,timed_endpoints,67574
uakari_crw_1200-reset,wire_length_um,428015
