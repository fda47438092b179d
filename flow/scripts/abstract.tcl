source [file join [file dirname [info script]] libraries.tcl]
read_db $build/final.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# timing view of this corner
# The session holds one corner, so the view's clock-to-output is its own, and
# the SDC leaves out the driving cell, which would count into every arc from
# the clock port. The model carries the internal clock latency in its arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib

# mean register arrival after the clock pin
# The view's max_clock_tree_path is the latest register's (312.9 ps at SS on
# the fourth-pass partition, against a mean of 221.5), so the top's tree
# matches this figure instead.
set file [open $build/${level}_$corner.latency w]
puts $file [format %.3f [mean_clock_arrival clk]]
close $file

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
