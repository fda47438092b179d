set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# size
set cells 0
set slvt 0
set taps 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr taps
    set cell_area [expr {$cell_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set flow_setup_wns [worst_slack -max]
set flow_setup_tns [total_negative_slack -max]

# from here on as in sign-off's func mode
set_case_analysis 0 [get_ports scan_en]

set summary [open $build/$::env(STAGE)_summary.txt w]
foreach {key value} [list \
  cells $cells taps $taps slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]] cell_area_um2 [format %.1f $cell_area] macro_area_um2 [format %.1f $macro_area] \
  core_area_um2 [format %.1f $core_area] \
  utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
  setup_wns_ps [format %.1f [worst_slack -max]] \
  setup_tns_ps [format %.1f [total_negative_slack -max]] \
  hold_wns_ps [format %.1f [worst_slack -min]] \
  flow_setup_wns_ps [format %.1f $flow_setup_wns] flow_setup_tns_ps [format %.1f $flow_setup_tns]] {
  puts $summary "$key $value"
  puts "report: $key $value"
}
close $summary

# critical paths by unit
# The unit is the first level of an instance's name, or the level itself.
proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  if {[regexp {^(u_[^./]+)} [get_full_name $pin] -> unit]} {
    return $unit
  }
  return own
}
set units {}
foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  set key "[unit_of [get_property $end startpoint]] -> [unit_of [get_property $end endpoint]]"
  if {![dict exists $units $key]} {
    dict set units $key [list 0 [sta::time_sta_ui [$end slack]]]
  }
  dict set units $key [list [expr {[lindex [dict get $units $key] 0] + 1}] [lindex [dict get $units $key] 1]]
}
puts "report: worst 200 endpoints by unit (count, worst slack in ps)"
dict for {key value} $units {
  puts [format "report:   %-40s %4d %8.1f" $key {*}$value]
}

report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
