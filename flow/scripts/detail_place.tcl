source [file join [file dirname [info script]] libraries.tcl]
read_db $build/3_2_scan_stitched.odb
source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal $min_layer-$max_layer

# electrical repair
# Buffers from synthesis and from timing-driven global placement go first. The
# fanout limit, which holds in the flow only, makes repair build trees for
# scan_en and the other wide nets instead of long chains along them.
remove_buffers
set_max_fanout 24 [current_design]
estimate_parasitics -placement
repair_design

# detailed placement
detailed_placement

# setup repair
# Repair at placement keeps the figures here from reading fanout trees of small
# buffers as logic depth. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement -verbose
write_db $build/3_3_repaired.odb

# reports
estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]
