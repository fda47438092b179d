# floorplan
set utilization 0.53
set aspect 1.6
set core_margin 1.08
set macro_halo 2.0
set pin_layer M4

# routing
set min_layer M2
set max_layer M6

# placement
set place_density 0.60

# scan
set scan_chains 8
set scan_first_port 0
set scan_exclude {*_sync.*}
