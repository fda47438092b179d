source [file join [file dirname [info script]] libraries.tcl]
read_db $build/final.odb
set ::clock_tree_built 1

# The mode's SDC is read again on the built tree, so that the port delays that
# follow the mean clock arrival are written out as plain numbers.
set ::env(SIGNOFF_MODE) $::env(MODE)
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
read_spef $build/final.spef
write_sdc -no_timestamp -digits 3 $build/handoff/${level}_$::env(MODE).sdc
