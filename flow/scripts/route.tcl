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
source [file join [file dirname [info script]] pin_access.tcl]
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Setup is judged in func mode. Shift runs at 10 ns, so its paths timed at
# the flow's 1.111 ns are not real (at the top, scan_en into the partitions).
# Hold is judged and repaired with scan_en free, which covers both modes.
proc func_setup_slack {} {
  set_case_analysis 0 [get_ports scan_en]
  set slack [worst_slack -max]
  unset_case_analysis [get_ports scan_en]
  return $slack
}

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
puts "route: global route, setup [format %.1f [func_setup_slack]] ps, hold [format %.1f [worst_slack -min]] ps"

# A level's own port budgets for the repair, where its settings define them
# (the top's, in its ports.tcl).
if {[info procs ::flow_port_budgets] ne ""} {
  flow_port_budgets route
}

# repair on global-route parasitics
set_max_transition $max_transition [current_design]
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 8 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_timing.rpt
check_placement -verbose
renumber_pin_access
write_guides $build/5_1_route.guide
write_db $build/5_1_grt.odb

# detailed route only with timing nearly met
# Setup usually gains at detailed route, so a small miss here is taken on.
estimate_parasitics -global_routing
set setup_slack [func_setup_slack]
set hold_slack [worst_slack -min]
puts "route: after repair, setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps"
set_case_analysis 0 [get_ports scan_en]
report_tns
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1
unset_case_analysis [get_ports scan_en]
if {$setup_slack < -30 || $hold_slack < -10} {
  error "route: timing too far from closure at global route, detailed route not started"
}

# detailed route
# The router stops after 20 iterations instead of 64. On the partition the
# markers left after the sixth iteration stayed to the end, and each further
# iteration costs minutes. Its markers are written after every iteration, so
# that a slow late iteration can be placed (the top's sixth, a guides-tiles
# iteration on one thread, took 84 of its 216 minutes for 53 markers).
detailed_route -output_drc $build/5_2_route_drc.rpt -output_maze $build/5_2_maze.log \
  -drc_report_iter_step 1 -droute_end_iter 20 -verbose 1

# antennas
if {[check_antennas -report_file $build/5_2_antennas.rpt] > 0} {
  repair_antennas
  detailed_route -output_drc $build/5_2_route_drc.rpt -output_maze $build/5_2_maze.log \
    -droute_end_iter 20 -verbose 1
  check_antennas -report_file $build/5_2_antennas.rpt
}

if {![design_is_routed]} {
  error "route: unrouted nets remain"
}
renumber_pin_access
write_db $build/5_route.odb
report_design_area

# extraction for the ECO stage, after the database is written because it
# drops the router's patches
# Timing is not read back in this session: with the extracted parasitics
# still held, report_checks ended the session without a message.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/5_route.spef
