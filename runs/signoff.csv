name,figure,value
uakari_crw,bench_cycles,2375
uakari_crw,bench_entries_per_cycle,2.328
uakari_crw,bench_window_end_ns,783.66
uakari_crw,bench_window_start_ns,329.892
uakari_crw,cell_area_um2,10608.1
uakari_crw,core_area_um2,24292.5
uakari_crw,die_area_um2,24984.7
uakari_crw,excepted_endpoints,928
uakari_crw,exceptions,6
uakari_crw,hold_slack_ns,0.004311
uakari_crw,max_delays_ns,0.888
uakari_crw,period_ns,0.888
uakari_crw,power_mw,37.8249
uakari_crw,setup_slack_ns,0.021751
uakari_crw,synth_cells,54029
uakari_crw,timed_endpoints,57756
uakari_crw,wire_length_um,380470
