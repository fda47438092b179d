# floorplan
set spine_width 80.0
set partition_channel 10.0
set core_margin 1.08
set macro_halo 2.0
set partition_halo 1.0

# routing
set min_layer M2
set max_layer M7

# placement
set place_density 0.60

# scan
set scan_chains 8
set scan_first_port 32
set scan_exclude {*_sync.* u_tap.*}
