set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kit_corner [dict get {slow SS typical TT fast FF} $corner]

# cells of every threshold flavor, and the macros' typical views
# The kit ships two releases of some views. These are the platform's.
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavor {LVT RVT SLVT} {
  foreach {group release} $releases {
    set found [glob -nocomplain $library/asap7sc7p5t_${group}_${flavor}_${kit_corner}_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      puts "FLAT ERROR no single $group $flavor $kit_corner library"
      exit 1
    }
    read_liberty [lindex $found 0]
  }
}
foreach view $::env(FLAT_MACRO_LIBS) {
  read_liberty $view
}

# both levels, flat
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design idir

# parasitics, the partition's once for each copy
# Empty names leave the wires out, which serves only to try the script on
# unrouted netlists; flat_timing.sh always names both files.
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach inst [get_cells -filter "ref_name == idir_bank" *] {
    read_spef -path [get_full_name $inst] $::env(FLAT_PARTITION_SPEF)
  }
  report_parasitic_annotation
}

# The SDC measures port budgets from the built tree only when told so.
set ::clock_tree_built 1
source $::env(FLAT_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_tns
puts "FLAT $corner $mode setup [worst_slack -max] hold [worst_slack -min]"
