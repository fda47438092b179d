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

read_db $build/4_cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# layer adjustments
# M2 carries the followpin rails and most pin access, so it keeps half its
# tracks in reserve. M3 serves the short hops out of the cell rows. The
# upper layers lose their share to the M5 and M6 straps already, which the
# router reads from the grid itself.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$max_layer 0.15

# global route
# A route with overflow stops here, before any repair reads its parasitics.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "route: global route, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# repair on global-route parasitics
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 8 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_timing.rpt
check_placement -verbose
write_guides $build/5_1_route.guide
write_db $build/5_1_grt.odb

# detailed route only with timing nearly met
# Setup usually gains at detailed route, so a small miss here is taken on.
estimate_parasitics -global_routing
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts "route: after repair, setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps"
report_tns
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1
if {$setup_slack < -30 || $hold_slack < -10} {
  error "route: timing too far from closure at global route, detailed route not started"
}

# detailed route
detailed_route -output_drc $build/5_2_route_drc.rpt -output_maze $build/5_2_maze.log \
  -verbose 1

# antennas
if {[check_antennas -report_file $build/5_2_antennas.rpt] > 0} {
  repair_antennas
  detailed_route -output_drc $build/5_2_route_drc.rpt -output_maze $build/5_2_maze.log \
    -verbose 1
  check_antennas -report_file $build/5_2_antennas.rpt
}

if {![design_is_routed]} {
  error "route: unrouted nets remain"
}
write_db $build/5_route.odb
report_design_area

# extraction for the ECO stage, after the database is written because it
# drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
}
puts "route: extracted, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
report_tns
