name,figure,value
idir_bank,bench_lookup_cycles,6
idir_bank,bench_request_interval_cycles,2
idir_bank,bench_window_end_ns,5933.08
idir_bank,bench_window_start_ns,5043.48
idir_bank,cell_area_um2,2905.3
idir_bank,core_area_um2,15295.5
idir_bank,die_area_um2,15849.3
idir_bank,excepted_endpoints,0
idir_bank,exceptions,1
idir_bank,hold_slack_ns,0.005463
idir_bank,period_ns,1.111
idir_bank,power_mw,17.0735
idir_bank,setup_slack_ns,0.002486
idir_bank,synth_cells,14549
idir_bank,timed_endpoints,15768
idir_bank,wire_length_um,145514
