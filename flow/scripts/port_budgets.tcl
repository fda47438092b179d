# Port budgets of the route and ECO stages, shared by both levels' ports.tcl.
#
# Sign-off reads the SDC one corner a session, and its at_mean_arrival then
# counts the port budgets from the register nearest that corner's mean clock
# arrival. The flow holds the slow and fast corners in one session and gets
# one register for both, whose arrival at a corner stands some d after that
# corner's own reference (d is negative when it arrives before it). With d
# positive, inputs arrive later here than in sign-off, so input hold reads
# better by d, and outputs are required later, so output setup reads better
# by d; with d negative, input setup and output hold read better by -d. Each
# side's budget is tightened by the largest such gain over the two corners,
# so that the repair reads every port path at least as tight as sign-off
# does. The fourth-pass top's ECO stage tightened every side by the largest
# distance of its reference from either corner's mean (21.3 ps), which also
# tightened the sides where the flow already read worse than sign-off, and
# inserted 1,078 hold buffers.

# {corner seconds}: how far the session's reference register of clock
# arrives after the one that a session of that corner alone would take
proc port_reference_shift {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set keys [array names ::clock_arrival::chosen $name,*]
  if {[llength $keys] != 1} {
    error "ports: the SDC chose [llength $keys] reference registers for $name, where one was expected"
  }
  set chosen $::clock_arrival::chosen([lindex $keys 0])
  set rising {}
  dict for {pin corners} $pins {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $arrivals $name]} {
      dict set rising [sta::get_full_name $pin] [dict get $arrivals $name]
    }
  }
  set reference [dict get $rising [sta::get_full_name $chosen]]
  set shift {}
  dict for {corner mean} $means {
    # the register that at_mean_arrival takes with this corner alone: the
    # nearest the mean, the first by name among equals
    set best {}
    foreach label [lsort [dict keys $rising]] {
      set off [expr {abs([dict get $rising $label $corner] - $mean)}]
      if {$best eq "" || $off < [lindex $best 0]} {
        set best [list $off $label]
      }
    }
    set own [dict get $rising [lindex $best 1] $corner]
    dict set shift $corner [expr {[dict get $reference $corner] - $own}]
  }
  return $shift
}

# {input_min input_max output_max output_min} tightenings in the session's
# time unit, each at least 0
proc port_tightening {clock} {
  set later 0.0
  set earlier 0.0
  set words {}
  dict for {corner shift} [port_reference_shift $clock] {
    set later [expr {max($later, $shift)}]
    set earlier [expr {max($earlier, -$shift)}]
    lappend words "$corner [format %+.1f [sta::time_sta_ui $shift]]"
  }
  set later [sta::time_sta_ui $later]
  set earlier [sta::time_sta_ui $earlier]
  puts "ports: $clock reference after each corner's own by [join $words {, }] ps"
  return [list $later $earlier $later $earlier]
}

proc port_hold_slack {} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  foreach path [find_timing_paths -path_delay min -to [all_outputs] -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
