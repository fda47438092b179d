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
# A target of 0.45 was tried against the ownership table's local density
# (0.77 after the tree and repair buffers, where the spine averages 0.29). On
# the fourth-pass partition's views it gave 2,634 hold buffers at the tree
# stage and a global route that overflowed for more than 15 extra
# iterations; the same flow at 0.60 gave 458 and 151 hold buffers at the tree
# and global route, one extra iteration, and +8.4 ps setup and +8.1 ps hold
# after repair.
set place_density 0.60
# The ownership table's entry registers, their clock gates and the trees
# behind them fill one row of the spine. On the top of commit e91c565 it
# reached 92% in 5 um bins after the tree stage (71% placed), and detailed
# route left a violation there after 20 iterations. One site of padding on
# each side of every cell gave 86% after the tree stage, and setup +6.2 ps and
# hold +7.8 ps after its repair (+0.1 and +2.7 ps without).
set_placement_padding -global -left 1 -right 1

# clock tree
# the partition's small tree, for the same reason: in idle only the part
# above the gates runs
set tree_root BUFx6f_ASAP7_75t_L
set tree_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set tree_dummy_loads 0
# a clock gate with at most this many registers drives them through its
# tree's root buffer alone (the tree stage's collapse_gate_trees)
set gate_tree_sinks 24

# repair
# A request crosses 150 um of spine into a north partition in about 170 ps.
# At the libraries' 320 ps bound its last wire was left unbuffered with 214 ps
# of slew at the partition pin, so the top's wires get a tighter bound.
set max_transition 160

# scan
set scan_chains 8
set scan_first_port 32
set scan_exclude {*_sync.* u_tap.*}

# port budgets of the route and ECO stages
source [file join [file dirname [info script]] ports.tcl]
