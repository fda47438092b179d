name,figure,value
idir,bench_lookup_cycles,6
idir,bench_request_interval_cycles,2
idir,bench_window_end_ns,5933.08
idir,bench_window_start_ns,5043.48
idir,cell_area_um2,2679.12
idir,core_area_um2,81480.4
idir,die_area_um2,82784.9
idir,excepted_endpoints,180
idir,exceptions,9
idir,hold_slack_ns,0.004208
idir,max_delays_ns,11.111
idir,period_ns,1.111
idir,power_mw,73.5117
idir,setup_slack_ns,0.000739
idir,synth_cells,11862
idir,timed_endpoints,14910
idir,wire_length_um,350059
idir_bank,bench_lookup_cycles,6
idir_bank,bench_request_interval_cycles,2
idir_bank,bench_window_end_ns,5933.08
idir_bank,bench_window_start_ns,5043.48
idir_bank,cell_area_um2,2695.01
idir_bank,core_area_um2,15274.4
idir_bank,die_area_um2,15827.8
idir_bank,excepted_endpoints,0
idir_bank,exceptions,1
idir_bank,hold_slack_ns,0.007756
idir_bank,period_ns,1.111
idir_bank,power_mw,15.7151
idir_bank,setup_slack_ns,0.007374
idir_bank,synth_cells,14291
idir_bank,timed_endpoints,15908
idir_bank,wire_length_um,138204
