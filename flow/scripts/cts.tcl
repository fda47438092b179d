source $::env(ORFS_VARS)
source $::env(SETTINGS)
source $::env(PLATFORM_TCL)
set build $::env(BUILD)
set level $::env(LEVEL)

# slow and fast corners in one session
define_corners slow fast
foreach {corner variable} {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} {
  set libs [concat $::env($variable) $::env(ADDITIONAL_LIBS)]
  if {[info exists ::env(BLOCK_LIBS_$corner)]} {
    lappend libs {*}$::env(BLOCK_LIBS_$corner)
  }
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}

read_db $build/3_3_place.odb
source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# clock tree
# The tree builder puts the SRAMs on one tree with the clock gates and pads it
# with delay buffers to the registers' insertion delay. That keeps the SRAMs
# inside the registers' arrival range, so their 50 ps hold needs buffers on a
# few inputs only.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts
report_clock_latency -clocks clk
report_clock_skew -setup
detailed_placement
write_db $build/4_1_tree.odb

# port budgets against the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: before repair, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# timing repair at both corners
# Hold keeps a margin for the routed parasitics and for flat timing, where
# hold inside a partition reads a few ps worse than alone.
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 8 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build/4_cts.odb

# reports
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# port registers against the mean arrival, in func mode
set_case_analysis 0 [get_ports scan_en]
lassign [::clock_arrival::measure clk] name arrivals means
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend inputs $port
  }
}
set port_registers {}
foreach cell [concat \
  [get_fanout -from $inputs -flat -endpoints_only -only_cells -trace_arcs enabled] \
  [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells -trace_arcs enabled]] {
  dict set port_registers [get_full_name $cell] 1
}
foreach corner {slow fast} {
  set mean [dict get $means $corner]
  set worst 0.0
  dict for {pin corners} $arrivals {
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
      set worst [expr {max($worst, abs([dict get $corners $corner] - $mean))}]
    }
  }
  puts [format "cts: %s mean arrival %.1f ps, port registers within %.1f ps of it" $corner \
    [expr {$mean * 1e12}] [expr {$worst * 1e12}]]
}
