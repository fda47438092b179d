source [file join [file dirname [info script]] libraries.tcl]
read_db $build/3_3_place.odb
source [file join [file dirname [info script]] setup.tcl]
estimate_parasitics -placement

# views of the placed partition, so that the top can be placed before the partition is routed
file mkdir $build/placed
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/placed/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $build/placed/${level}_$corner.lib
set file [open $build/placed/${level}_$corner.latency w]
puts $file [format %.3f [mean_clock_arrival clk]]
close $file
