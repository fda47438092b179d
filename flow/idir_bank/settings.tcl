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

# clock tree
# The latency balancer pads with the root's cell, and in idle only the tree
# above the clock gates runs: a small root, small buffers and no dummy loads
# keep that part cheap (run record "Standard-cell power ratios on the first
# routed partition").
set tree_root BUFx6f_ASAP7_75t_L
set tree_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set tree_dummy_loads 0

# repair
set max_transition 320

# scan
set scan_chains 8
set scan_first_port 0
set scan_exclude {*_sync.*}

# port budgets of the route and ECO stages
source [file join [file dirname [info script]] ports.tcl]
