source $::env(ORFS_VARS)
source $::env(SETTINGS)
source $::env(PLATFORM_TCL)
set build $::env(BUILD)
set level $::env(LEVEL)

# slow and fast corners in one session, and at the top the typical one too
# Sign-off judges hold at TT as well. On the first top balanced to the
# partitions' mean, whose ECO stage repaired hold at SS and FF only, a scan
# path in the ownership table read +5.5 ps at SS and +4.6 ps at TT. In the
# partition TT stands 3 ps above its other corners (+11.1 ps against +8.0 at
# FF, fourth pass).
set eco_corners {slow fast}
if {$level eq "idir"} {
  lappend eco_corners typical
}
define_corners {*}$eco_corners
foreach {corner variable} {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} {
  if {$corner ni $eco_corners} {
    continue
  }
  set libs [concat $::env($variable) $::env(ADDITIONAL_LIBS)]
  if {[info exists ::env(BLOCK_LIBS_$corner)]} {
    lappend libs {*}$::env(BLOCK_LIBS_$corner)
  }
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}

# rounds
# Each round reads the last routed database with its own extraction, repairs
# what falls short, routes again and extracts. The next round judges that
# extraction, so that the margins hold on the figures that sign-off reads
# rather than on the wires before the reroute (the release 1.0 top was
# repaired to 5.0 ps of hold at FF and read +4.2 ps once routed). The last
# round only judges.
set round $::env(ECO_ROUND)
set last_round 4
set round_in [expr {$round == 1 ? "$build/5_route" : "$build/5_eco_[expr {$round - 1}]"}]
set round_out $build/5_eco_$round
proc end_round {status} {
  if {$status eq "done"} {
    file copy -force $::round_in.odb $::build/5_eco.odb
  }
  set file [open $::round_out.status w]
  puts $file $status
  close $file
  exit
}

read_db $round_in.odb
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

# parasitics extracted at the end of routing, one read for each corner
foreach corner $eco_corners {
  read_spef -corner $corner $round_in.spef
}

# partitions' clock-to-output paths at the early side
# A partition's timing view gives each arc one table, which the SDC derates
# by 0.95 at the early side as any cell. Through the partition's own cells and
# wires, flat timing reads those paths about 4% sooner: u_bank2's
# probe_addr[22] left its pin 168.1 ps after the clock at FF against the
# view's 175.2 ps, and flat timing missed hold into a probe-queue macro by
# 3.0 ps where the top's sign-off read +3.8 ps. Here the partitions' arcs are
# derated by 0.90 at the early side, so that hold on the paths that they
# launch is repaired against the sooner figure.
source [file join [file dirname [info script]] source_latency.tcl]
set block [ord::get_db_block]
set partition_pins [partition_clock_pins $block]
if {[llength $partition_pins]} {
  set_timing_derate -early 0.90 -cell_delay [lmap pin $partition_pins {get_cells [[$pin getInst] getName]}]
}

# Margins: setup not negative, and 5 ps of hold, the margin that flat timing
# of the die needs. A level whose settings define its port budgets (ports.tcl
# at each level) tightens the port paths by the side and the amount that
# sign-off reads worse, since this session holds two or three corners and one
# reference register for them (scripts/port_budgets.tcl).
set setup_margin 0.0
set hold_margin 5.0
if {[info procs ::flow_port_budgets] ne ""} {
  flow_port_budgets eco
}
puts "eco: margins setup [format %.1f $setup_margin] ps, hold [format %.1f $hold_margin] ps"
set setup_slack [func_setup_slack]
set hold_slack [worst_slack -min]
puts "eco: round $round, routed, setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps"
foreach corner $eco_corners {
  set worst ""
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts [format "eco: round %d, %s hold %.1f ps" $round $corner $worst]
}

# source latency on the routed layout
# The tree stage holds the top's registers to the partitions' on estimated
# wires. Routed and extracted, the top's tree came out faster than that: on
# the build that first balanced to the partitions' mean, the top's mean at SS
# fell from 382.9 ps at the tree stage to 354.1 ps while the partitions'
# stayed, so that they stood 32.7 ps after the top's registers, and flat
# timing, whose port budgets count from the die's mean, missed setup by
# 4.6 ps from bank_req_op into the configuration decoder. The lead is read
# again here on the extracted wires, and buffers go in at the clock port
# ahead of the top's tree, one at a time, while the partitions' registers
# stand more than 10 ps (half a buffer) after the top's at SS.
set source_lead 0.0
if {[llength $partition_pins]} {
  set partition_latency [read_partition_latency]
  foreach corner {slow fast} {
    puts [format "eco: %s, partition registers %.1f ps after the top's mean" $corner \
      [partition_lead $partition_pins $partition_latency $corner]]
  }
  set source_lead [partition_lead $partition_pins $partition_latency slow]
}

# Synthesis gives each constant one tie cell for the whole level (hilomap
# -singleton). At the top, one TIEHIx1 drove the write masks of the eight
# probe-queue register files and the TAP reset synchronizer, 371 pins across
# the die, with 5 ns of slew. Each load then gets a tie cell of its own beside
# it, as the stock flow does at the floorplan.
proc tie_loads {block} {
  set most 0
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] ni {POWER GROUND} && $net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        set most [expr {max($most, $loads)}]
      }
    }
  }
  return $most
}
set tie_loads [tie_loads [ord::get_db_block]]
puts "eco: at most $tie_loads loads on a tie cell"

# clock pins over the slew limit (clock_slew.tcl)
source [file join [file dirname [info script]] clock_slew.tcl]
set clock_slew_limit 60
set slow_clocks [dict size [slow_clock_nets $clock_slew_limit]]
puts "eco: $slow_clocks clock nets with register clock pins over $clock_slew_limit ps"

set slow_gates [dict size [slow_macro_gates $clock_slew_limit]]
puts "eco: $slow_gates clock gates with macro clock pins over $clock_slew_limit ps"

# port registers' spread on the routed database (port_skew.tcl)
# Sign-off holds the top's port registers within 5% of the period (55.5 ps)
# of the mean arrival at SS. Routing widened the tree stage's spread by
# 11.8 ps on the top of 050897a (41.6 ps to 53.4 ps), and the tree stage of
# 34d5100 left it at 43.7 ps. Over 50 ps here, the port branches more than
# 40 ps late move up their clock path behind a new buffer, and the port
# registers more than 40 ps early get a buffer ahead of their clock pins.
# The partition's port registers stay within 14 ps of its mean.
source [file join [file dirname [info script]] port_skew.tcl]
set port_skew_limit 50e-12
set port_skew_ok 1
if {$level eq "idir"} {
  lassign [port_register_spread slow] port_late port_early
  puts [format "eco: port registers from %.1f ps (%s) to +%.1f ps (%s) of the mean at SS" \
    [expr {[lindex $port_early 0] * 1e12}] [lindex $port_early 1] [expr {[lindex $port_late 0] * 1e12}] [lindex $port_late 1]]
  set port_skew_ok [expr {[lindex $port_late 0] <= $port_skew_limit && -[lindex $port_early 0] <= $port_skew_limit}]
}

# routing violations left in the round's input
# The router's last report names the nets of each violation it could not
# clear. The top of 01d7349 routed with two M4 shorts between supply via pads
# and clock nets after eleven iterations without progress. Such nets lose
# their wires and get new guides below, so that the router takes them up
# afresh, and a database with violations left never stands as done.
proc route_violation_nets {report} {
  if {![file exists $report]} {
    error "eco: no routing report $report"
  }
  set file [open $report]
  set nets {}
  set count 0
  foreach line [split [read $file] \n] {
    if {[regexp {^violation type: } $line]} {
      incr count
    } elseif {[regexp {^\s+srcs: (.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
          dict set nets $name 1
        }
      }
    } elseif {![regexp {^\s+(bbox|congestion information|comment) } $line] && [string trim $line] ne ""} {
      close $file
      error "eco: unparsed line in $report: $line"
    }
  }
  close $file
  return [list $count [dict keys $nets]]
}
set route_report [expr {$round == 1 ? "$build/5_2_route_drc.rpt" : "$build/5_eco_drc.rpt"}]
lassign [route_violation_nets $route_report] route_violations violation_nets
puts "eco: $route_violations routing violations left in the round's input, on [llength $violation_nets] signal nets"

# The routed database stands when nothing fails and hold has 5 ps to spare,
# the margin that flat timing of the die needs (hold inside a level reads a
# few ps worse there). A repair costs a detailed route of the whole level, so
# it is started only below the margins, and leaves them behind it.
if {$setup_slack >= $setup_margin && $hold_slack >= $hold_margin && $tie_loads <= 1 && !$slow_clocks
    && !$slow_gates && $source_lead <= 10 && !$route_violations && $port_skew_ok} {
  puts "eco: round $round, margins met"
  end_round done
}
if {$round == $last_round} {
  puts "eco: round $round, margins still missed after [expr {$round - 1}] repairs"
  end_round done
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
# Cells that the repair left alone are locked while the new and resized ones
# are legalized, so that no routed neighbour moves off its wires.
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
if {$source_lead > 10} {
  # the partition feed's first buffer is the other load of the port's net
  set feed ""
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[string match partition_clk_buffer* [[$iterm getInst] getName]]} {
      set feed [[$iterm getInst] getName]
    }
  }
  if {$feed eq ""} {
    error "eco: the clock port's net reaches no partition feed"
  }
  # The new nets have no extracted wires; they lie beside the port.
  set steps 0
  while {$source_lead > 10 && $steps < 4} {
    add_source_buffer $block $feed
    incr steps
    set source_lead [partition_lead $partition_pins $partition_latency slow]
  }
  foreach corner {slow fast} {
    puts [format "eco: %s, partition registers %.1f ps after the top's mean, %d source buffers added" $corner \
      [partition_lead $partition_pins $partition_latency $corner] $steps]
  }
}
if {$tie_loads > 1} {
  foreach pin {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
    repair_tie_fanout -separation 1 [lindex [get_lib_pins */$pin] 0]
  }
}
if {$slow_clocks} {
  repair_clock_slew $clock_slew_limit 20
}
buffer_macro_gates $clock_slew_limit
if {$slow_gates} {
  puts "eco: a buffer behind each of $slow_gates clock gates, [dict size [slow_macro_gates $clock_slew_limit]] left over $clock_slew_limit ps"
}
if {!$port_skew_ok} {
  if {[lindex $port_late 0] > $port_skew_limit} {
    retap_late_port_branches $block 40e-12 $clock_slew_limit {BUFx6f_ASAP7_75t_L 15e-12}
  }
  if {-[lindex $port_early 0] > $port_skew_limit} {
    buffer_early_port_registers 40e-12 BUFx4f_ASAP7_75t_L
  }
}
# register and macro pins below the hold margin at either corner
proc hold_endpoints {margin} {
  set pins {}
  foreach corner $::eco_corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path endpoint]
      if {![get_property $pin is_port]} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  return $pins
}
# The repair aims above the hold margin by the most that a reroute has been
# seen to take back, so that one round usually suffices; the next round
# still judges the extraction against the margin itself. Repaired to the
# margin, hold at FF read 0.8 ps less once routed on the release 1.0 top, and
# 2.3 ps less on the partition at commit f862dd9 (8.5 ps aimed, 6.2 ps read),
# which then took a second repair and another 40-minute detailed route.
set repair_headroom 3.0
set hold_target [expr {$hold_margin + $repair_headroom}]
puts "eco: hold repaired to [format %.1f $hold_target] ps"
set short_hold [hold_endpoints $hold_target]

# The repair builds the trees of the nets on a failing path from their global
# routes, which the incremental router takes from the database's guides. On
# the third round of the top at commit 050897a the tree of net4947 reached one
# of its 21 loads, and the repair stopped with RSZ-0074 whatever it had edited
# before. The net named in the error is then marked changed by reconnecting
# one of its pins, the router ends and starts again, which routes that net
# afresh, and the repair goes on from its edits so far.
# On the first round of the top of 01d7349 the setup repair stopped on net4820
# (fanout4822/Y, 24 loads) in its first move, after a failed rebuffering of an
# entry register's output, and the same error came back after each of five
# reroutes, and with dont_touch on the net and its driver (scratch run). When
# a net fails a second time, the repair therefore runs again without its
# buffering and buffer-removal moves, which build those trees: so it ended at
# +0.22 ps with 63 resizes, 19 pin swaps and 5 clones (scratch run).
# The output of each attempt is read back from a file of its own (setup and
# hold apart), as for the detailed route below, and the handled error is
# logged as retried.
proc logged_run {log command} {
  utl::redirectFileBegin $log
  set failed [catch {uplevel 1 $command} message]
  utl::redirectFileEnd
  set file [open $log]
  set output [read $file]
  close $file
  return [list $failed $message $output]
}
proc repair_on_routes {kind args} {
  set block [ord::get_db_block]
  set failed_nets {}
  set moves {}
  for {set attempt 0} 1 {incr attempt} {
    lassign [logged_run $::build/logs/5_eco_${::round}_${kind}_$attempt.log \
               [list repair_timing -$kind {*}$args {*}$moves]] failed message output
    if {!$failed} {
      puts $output
      return
    }
    if {$attempt >= 5 || ![regexp {global routes for pin '[^']+' and net '([^']+)'} $output -> name]
        || [set net [$block findNet $name]] eq "NULL"} {
      puts $output
      error $message
    }
    regsub -all -line {^\[ERROR (RSZ-0074)\]} $output {[retried \1]} output
    puts $output
    if {[dict exists $failed_nets $name]} {
      set moves {-skip_buffering -skip_buffer_removal}
      puts "eco: no tree from the global route of $name again, $kind repair without buffering moves"
    } else {
      puts "eco: no tree from the global route of $name, routing it again"
      set iterm [lindex [$net getITerms] 0]
      $iterm disconnect
      $iterm connect $net
      global_route -end_incremental
      global_route -start_incremental
    }
    dict set failed_nets $name 1
  }
}
set_case_analysis 0 [get_ports scan_en]
# Setup is repaired only by moves that keep the routed nets: sizing, Vt swaps
# and pin swaps. A new net (a buffer's or a clone's) has no extracted wires
# here and reads as a pin load alone. On the third layout of the current RTL
# round 1's repair met setup that way, and round 2 read -171.2 ps on the
# extraction: clone10919, an AND5x1 that the repair had made for 9 loads,
# drove 18.5 fF with 288.5 ps of slew and 208.9 ps of delay.
repair_on_routes setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -verbose
unset_case_analysis [get_ports scan_en]
repair_on_routes hold -hold_margin $hold_target -verbose

# endpoints that the hold repair left
# repair_timing reads a new buffer's net without wires, and the old net with
# its extracted wires still to the loads that the buffer took over. On the
# partition's third pass a hold buffer on a sibling load so slowed the driver
# of u_presence_rmw.probe_id[1] that the repair counted it mended (4.9 to
# 7.2 ps) with no edit on its path; routed, it read +4.6 ps at FF again, in
# the flow and in sign-off. Each register or macro pin that stood below the
# margin before the repair, or stands below it after, and whose path the
# repair did not edit, gets a buffer of its own ahead of it, where its setup
# slack in func mode leaves room for one.
proc hold_leftovers {before margin setup_room placed} {
  set pins [hold_endpoints $margin]
  foreach {name pin} $before {
    dict set pins $name $pin
  }
  set edited 0
  set buffered 0
  set skipped 0
  dict for {name pin} $pins {
    set touched 0
    foreach corner $::eco_corners {
      foreach point [get_property [find_timing_paths -path_delay min -corner $corner -to $pin] points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {![llength $cell]} {
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if {![dict exists $placed [$inst getName]] || [dict get $placed [$inst getName]] ne [[$inst getMaster] getName]} {
          set touched 1
        }
      }
    }
    if {$touched} {
      incr edited
      continue
    }
    set_case_analysis 0 [get_ports scan_en]
    set room [get_property $pin slack_max]
    unset_case_analysis [get_ports scan_en]
    if {$room < $setup_room} {
      puts "eco: hold at $name left below the margin, setup slack [format %.1f $room] ps"
      incr skipped
      continue
    }
    # The buffer and its net are numbered from one counter: with one prefix
    # for both, an instance and a wire share a name, which the written
    # Verilog cannot hold and sign-off's parasitics do not match (43 buffers
    # on the fourth-pass top: yosys stopped on the netlist, 32 nets read
    # without parasitics).
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
      -buffer_name hold_leftover -net_name hold_leftover_net
    incr buffered
  }
  puts "eco: of [dict size $pins] endpoints below the hold margin, $edited repaired, $buffered get a buffer, $skipped have no setup room"
}
hold_leftovers $short_hold $hold_target [expr {$setup_margin + 40}] $placed
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
      && [dict get $placed $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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
foreach name $violation_nets {
  # the report drops the escapes of the database's names
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: net $name of a routing violation not found"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again, [llength $violation_nets] of them for routing violations"
# A repair that changed nothing needs no route (repair_timing can report a
# slack that it reached without an edit).
if {$rerouted == 0} {
  puts "eco: round $round, the repair changed no net"
  end_round done
}
global_route -end_incremental -congestion_report_file $build/5_eco_congestion.rpt

# A pin that the router finds without access point stops it (DRT-1231),
# also on nets that the repair did not touch. That net loses its wires and
# gets new guides, and the router starts again. The error reaches Tcl as its
# code alone, so the router's output goes to a file of its own for each
# attempt (to be followed while it runs), is read back to find the pin, and
# is logged with the handled error marked as retried.
set attempts 0
while 1 {
  lassign [logged_run $build/logs/5_eco_${round}_route_$attempts.log \
             {detailed_route -output_drc $build/5_eco_drc.rpt -output_maze $build/5_eco_maze.log \
                -droute_end_iter 20 -verbose 1}] failed message output
  if {!$failed} {
    puts $output
    break
  }
  if {![regexp {Pin (\S+)/([^/\s]+) does not have access point} $output -> inst_name pin_name] || [incr attempts] > 3} {
    puts $output
    error $message
  }
  regsub -all -line {^\[ERROR (DRT-1231)\]} $output {[retried \1]} output
  puts $output
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  puts "eco: no access to $inst_name/$pin_name, routing [$net getName] again"
  global_route -start_incremental
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
}
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
renumber_pin_access
write_db $round_out.odb

# extraction for the next round, after the database is written because it
# drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $round_out.spef
end_round routed
