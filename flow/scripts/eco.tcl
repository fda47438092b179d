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

read_db $build/5_route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# parasitics extracted at the end of routing, one read for each corner
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
}
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts "eco: routed, setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps"
report_tns

# the routed database stands when nothing fails
# Hold keeps 5 ps in the partition, which flat timing of the die reads a few
# ps worse than the partition alone.
set hold_margin 5
if {$setup_slack >= 0 && $hold_slack >= $hold_margin} {
  file copy -force $build/5_route.odb $build/5_eco.odb
  exit
}

# pins and places of every net before the repair
set block [ord::get_db_block]
proc net_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}
set before [net_shapes $block]

# repair
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose

# Every net whose pins changed or moved loses its wires, so that the router
# takes it up again from new guides.
set rerouted 0
dict for {name pins} [net_shapes $block] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $build/5_eco_congestion.rpt

detailed_route -output_drc $build/5_eco_drc.rpt -output_maze $build/5_eco_maze.log \
  -verbose 1
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
write_db $build/5_eco.odb

# the result on fresh parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/5_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_eco.spef
}
puts "eco: after repair, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
report_tns
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
