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
# The spine's cells fill 29% of the 10 um bins that hold any, but at a target
# of 0.60 the ownership table packed to 0.60 and reached 0.77 after the tree
# and repair buffers (fourth pass, global-route database). The detailed
# router left 500 of its 1,810 markers after the second iteration in the one
# 20 um square at its west end, at the mouth of the west channel.
set place_density 0.45

# clock tree
# the partition's small tree, for the same reason: in idle only the part
# above the gates runs
set tree_root BUFx6f_ASAP7_75t_L
set tree_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set tree_dummy_loads 0

# repair
# A request crosses 150 um of spine into a north partition in about 170 ps.
# At the libraries' 320 ps bound its last wire was left unbuffered with 214 ps
# of slew at the partition pin, so the top's wires get a tighter bound.
set max_transition 160

# scan
set scan_chains 8
set scan_first_port 32
set scan_exclude {*_sync.* u_tap.*}
