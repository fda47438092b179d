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

# port reference
# The top's sign-off reads the partitions and register files as macros, so its
# port budgets count from the register nearest the mean of the top level's
# own registers. Over the whole die, at_mean_arrival would take the partitions'
# registers into the mean too.
proc ::port_reference {clock} {
  set macros {idir_bank fakeregfile_32x46 fakeram_256x64}
  lassign [::clock_arrival::measure $clock] name pins means
  set top {}
  dict for {pin corners} [dict get [::clock_arrival::latencies $macros] $name] {
    if {![string match u_bank*/* [get_full_name $pin]]} {
      dict set top $pin $corners
    }
  }
  set sums {}
  dict for {pin corners} $top {
    dict for {corner time} $corners {
      set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
      dict set sums $corner [expr {$sum + $time}]
    }
  }
  set ranked {}
  dict for {pin corners} $top {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set offset 0.0
    dict for {corner time} [dict get $rising $name] {
      set mean [expr {[dict get $sums $corner] / [dict size $top]}]
      set offset [expr {max($offset, abs($time - $mean))}]
    }
    lappend ranked [list $offset [get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "port_reference: $name reaches no register of the top level"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset label pin
  puts [format "FLAT reference %s %s, %.1f ps off the top level's mean of %d registers" $name $label \
    [expr {$offset * 1e12}] [dict size $top]]
  return [list -clock $name -reference_pin $pin]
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
