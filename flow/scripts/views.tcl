source [file join [file dirname [info script]] libraries.tcl]
read_db $build/3_3_place.odb
source [file join [file dirname [info script]] setup.tcl]
estimate_parasitics -placement

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
