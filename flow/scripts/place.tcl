source [file join [file dirname [info script]] libraries.tcl]
read_db $build/2_3_scan.odb
source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal $min_layer-$max_layer

set block [ord::get_db_block]

# global placement
global_placement -timing_driven -routability_driven -density $place_density
write_db $build/3_1_global.odb

# scan stitching
# Scan flops are cut into equal chains by height, chain 0 in the south. Each
# chain runs east through the lower half of its band and back west through the
# upper half, so that both of its ends lie near the port edge. The edits go
# through odb, which this session's timer does not follow, so repair and
# detailed placement run in a new session.
# Within a half band the flops are grouped by the clock gate that drives them,
# groups in order of their mean x, so that few hops cross between gated
# branches, whose skew would otherwise need hold buffers on the SI pins.
proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  expr {$driver eq "NULL" ? "root" : [[$driver getInst] getName]}
}

proc serpentine {entries direction} {
  set groups [dict create]
  foreach entry $entries {
    dict lappend groups [lindex $entry 3] $entry
  }
  set keyed {}
  dict for {gate members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 1]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] [lsort $direction -integer -index 1 $members]]
  }
  set order {}
  foreach group [lsort $direction -integer -index 0 $keyed] {
    lappend order {*}[lindex $group 1]
  }
  return $order
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [gate_of $inst]]
  }
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
if {$count < $scan_chains} {
  error "scan: $count scan flops for $scan_chains chains"
}

set tie_nets {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set order [concat \
    [serpentine [lrange $band 0 [expr {$half - 1}]] -increasing] \
    [serpentine [lrange $band $half end] -decreasing]]

  set index [expr {$scan_first_port + $chain}]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $previous
    }
  }

  set last_inst [lindex $order end 0]
  foreach pattern $scan_exclude {
    if {[string match $pattern [$last_inst getName]]} {
      error "scan: chain $chain ends on [$last_inst getName]"
    }
  }

  # the port was tied low in the RTL
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie ne "NULL" && $tie ni $tie_nets} {
    lappend tie_nets $tie
  }
  puts "scan: chain $chain, [llength $order] flops, ends on [$last_inst getName]"
}

# tie cells left without a load
foreach net $tie_nets {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
write_db $build/3_2_scan_stitched.odb
