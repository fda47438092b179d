name,figure,value
idir_bank,bench_lookup_cycles,6
idir_bank,bench_request_interval_cycles,2
idir_bank,bench_window_end_ns,5933.08
idir_bank,bench_window_start_ns,5043.48
idir_bank,cell_area_um2,2672.46
idir_bank,core_area_um2,15274.4
idir_bank,die_area_um2,15827.8
idir_bank,excepted_endpoints,0
idir_bank,exceptions,1
idir_bank,hold_slack_ns,0.004614
idir_bank,period_ns,1.111
idir_bank,power_mw,15.6657
idir_bank,setup_slack_ns,0.014969
idir_bank,synth_cells,14291
idir_bank,timed_endpoints,15908
idir_bank,wire_length_um,136930
