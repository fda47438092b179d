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

set block [ord::get_db_block]
set db [ord::get_db]

# port buffers
# Sign-off wants a buffer at every port that switches, and repair leaves some
# ports wired straight to logic.
buffer_ports

# partition clock pins
# Left on the tree, a partition's pin is balanced with the insertion delay of
# its view and the builder pads the whole tree to match (193 delay buffers and
# 1.2 ns of latency at the top). The pins are taken off before the tree and
# get a feed of their own after it.
source [file join [file dirname [info script]] source_latency.tcl]
set partition_pins [partition_clock_pins $block]
foreach pin $partition_pins {
  $pin disconnect
}

# clock tree
# The tree builder puts the SRAMs on one tree with the clock gates and pads it
# with delay buffers to the registers' insertion delay. That keeps the SRAMs
# inside the registers' arrival range, so their 50 ps hold needs buffers on a
# few inputs only.
repair_clock_inverters
set tree_options [list -root_buf $tree_root -buf_list $tree_buffers -sink_clustering_enable -repair_clock_nets]
if {!$tree_dummy_loads} {
  lappend tree_options -dont_use_dummy_load
}
clock_tree_synthesis {*}$tree_options

# small gated trees
# The builder gives every gated clock net a tree of its own, a root buffer and
# two leaf buffers even for a few registers, and puts its spacing rule on the
# gate's net and the root's. At the top each of the ownership table's 64
# entry and state clock gates drives 15 or 23 registers, so the table's row
# holds 192 BUFx6f of those trees (the top of 01d7349 had 19 and 28 BUFx6f in
# its two densest 5 um bins there, and detailed routing left its last two
# shorts on entry clock nets in that row). Where a level sets gate_tree_sinks,
# a gate whose tree ends on no more registers than that keeps only its root
# buffer, moved to the registers' centre, which then drives them all over a
# net without the spacing rule. On a trial of this stage on the placed
# partition's views, 78 gates lost 156 buffers; the slew check below then
# sized 44 of the remaining root buffers up (BUFx16f is 1.19 um wide against
# 1.62 um for three BUFx6f).
proc collapse_gate_trees {block limit} {
  set gates 0
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL" || [llength [$gated getITerms]] != 2} {
      continue
    }
    set root [[lindex [lsearch -all -inline -not [$gated getITerms] [$inst findITerm GCLK]] 0] getInst]
    if {![string match clkbuf* [$root getName]]} {
      continue
    }
    set top [[$root findITerm Y] getNet]
    set buffers {}
    set sinks {}
    set nets [list $top]
    set plain 1
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[string match BUF* [[$load getMaster] getName]]} {
          if {![string match clkbuf* [$load getName]]} {
            set plain 0
          }
          lappend buffers $load
          lappend nets [[$load findITerm Y] getNet]
        } elseif {[[$load getMaster] isBlock]} {
          set plain 0
        } else {
          lappend sinks $iterm
        }
      }
    }
    if {!$plain || ![llength $buffers] || [llength $sinks] > $limit} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      set box [[$iterm getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      $iterm disconnect
      $iterm connect $top
    }
    foreach buffer $buffers {
      set net [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr removed
    }
    $top setNonDefaultRule NULL
    $root setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    incr gates
  }
  puts "cts: $gates gated trees of at most $limit registers cut to their root buffer, $removed buffers removed"
}
if {[info exists gate_tree_sinks]} {
  collapse_gate_trees $block $gate_tree_sinks
}


# The partition pins go back on the clock port's net before the timer reads
# the netlist again, and the feed is then built with the resizer's buffers.
set port_net [[$block findBTerm clk] getNet]
foreach pin $partition_pins {
  $pin connect $port_net
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# delay buffers
# The latency balancer pads with chains of the root's cell, which run in idle
# ahead of every gate. A link that drives only the next buffer is sized down
# to the smallest buffer, and each chain then loses links from its head until
# its end is back within 8 ps of the delay that the balancer gave it.
proc chain_ends {block} {
  set ends {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf* [$inst getName]]} {
      continue
    }
    set next [[$inst findITerm Y] getNet]
    set chained 0
    foreach iterm [$next getITerms] {
      if {[$iterm isOutputSignal] || ![string match delaybuf* [[$iterm getInst] getName]]} {
        continue
      }
      set chained 1
    }
    if {!$chained} {
      lappend ends [$inst getName]
    }
  }
  return $ends
}
# A delay buffer serves one clock: clk, or tck at the top.
proc link_arrival {name} {
  sta::worst_slack_cmd max
  set pin [get_pins $name/Y]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {[dict size $arrivals] != 1} {
    error "cts: delay buffer $name is on [dict size $arrivals] clocks"
  }
  dict get [lindex [dict values $arrivals] 0] slow
}
set ::clock_tree_built 1
set balanced {}
foreach name [chain_ends $block] {
  dict set balanced $name [link_arrival $name]
}
set delay_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set resized 0
foreach inst [$block getInsts] {
  if {[string match delaybuf* [$inst getName]]
      && [llength [[[$inst findITerm Y] getNet] getITerms]] == 2} {
    $inst swapMaster $delay_buffer
    incr resized
  }
}
estimate_parasitics -placement
set removed 0
for {set round 0} {$round < 12} {incr round} {
  set heads {}
  dict for {name arrival} $balanced {
    if {[link_arrival $name] - $arrival < 8e-12} {
      continue
    }
    # the chain's head is the first link whose input does not come from a delay buffer
    set inst [$block findInst $name]
    while 1 {
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match delaybuf* [[$driver getInst] getName]]} {
        break
      }
      set inst [$driver getInst]
    }
    if {[$inst getName] ne $name} {
      dict set heads [$inst getName] 1
    }
  }
  if {![dict size $heads]} {
    break
  }
  foreach name [dict keys $heads] {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  estimate_parasitics -placement
}
puts "cts: $resized delay buffers sized down, $removed removed"
report_cts
report_clock_latency -clocks clk
report_clock_skew -setup

# clock pins over the slew limit
# The tree leaves some register clock nets over sign-off's 60 ps: on the top
# of e91c565, at SS on estimated wires, the TAP's two leaf nets read 131 and
# 178 ps, the top's free-running leaves 62 and 76 ps and three configuration
# register leaves 66 to 74 ps. Each probe-queue register file's clock gates
# drive its macro pins alone, with about 290 ps. The ECO stage used to mend
# them on the routed database, after the timing repair: there the register
# files' clock moved by a buffer, and a register file's write data, +30.1 ps
# on the routed database, led that round's setup repair at -82.7 ps. Here
# they are mended before the repair, against 48 ps at SS: a fifth in reserve,
# as for data slew, since the entry leaves of the ownership table read 41 to
# 43 ps here and 49 to 52 ps once routed. The ECO stage checks again at 60.
# The partition's layout, signed off before this step, keeps its flow: its
# ECO stage mends its two such nets.
# The balance of the port registers below adds clock nets of its own (one
# read 103 ps), so the check runs again after its last round.
source [file join [file dirname [info script]] clock_slew.tcl]
proc mend_clock_slew {limit} {
  if {$::env(LEVEL) ne "idir"} {
    return
  }
  puts "cts: [dict size [slow_clock_nets $limit]] clock nets with register clock pins and\
    [dict size [slow_macro_gates $limit]] clock gates with macro clock pins over $limit ps"
  repair_clock_slew $limit 20 -placement
  buffer_macro_gates $limit
  estimate_parasitics -placement
  puts "cts: [dict size [slow_clock_nets $limit]] clock nets and\
    [dict size [slow_macro_gates $limit]] clock gates left over $limit ps"
}
set clock_slew_limit 48
mend_clock_slew $clock_slew_limit

if {[llength $partition_pins]} {
  # partition feed
  # One buffer at the centre of the partitions' clock pins drives a buffer
  # beside each pin over branches of equal length, and two more carry the
  # clock port to it. A partition's view gives its tree's latency for a sharp
  # edge at the pin; the third-pass top drove the four pins straight from the
  # centre, over up to 170 um, with 200 ps of slew at SS, and flat timing found
  # each partition's root buffer 114 ps slow.
  set dbu [$block getDbUnitsPerMicron]
  set x 0
  set y 0
  set loads {}
  foreach pin $partition_pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
    set load [get_pins [[$pin getInst] getName]/clk]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $load \
      -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
      -buffer_name partition_pin_buffer -net_name partition_pin_clk
    lappend loads [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
  }
  set loads [lmap driver $loads {get_pins [get_full_name [get_cells -of_objects $driver]]/A}]
  set centre [list [expr {$x / [llength $partition_pins] / double($dbu)}] [expr {$y / [llength $partition_pins] / double($dbu)}]]
  lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
  set port [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu)}]]
  set middle [list [expr {([lindex $port 0] + [lindex $centre 0]) / 2}] [expr {([lindex $port 1] + [lindex $centre 1]) / 2}]]
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins $loads -location $centre \
    -buffer_name partition_clk_buffer -net_name partition_clk
  set driven [lindex $loads 0]
  foreach location [list $middle $port] {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $driven] -filter "direction == output"]]
    set driven [get_pins [get_full_name $driver]/A]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $driven -location $location \
      -buffer_name partition_clk_buffer -net_name partition_clk
  }
  set feed [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $driven] -filter "direction == output"]]]
  estimate_parasitics -placement

  # source latency
  # A partition's registers arrive on average the mean latency that its
  # abstract stage writes beside its views after its pin. Buffers go in ahead
  # of the top's tree root, one at a time, until the top's registers arrive
  # no earlier than half a buffer before the partitions' registers at the
  # slow corner. Balanced against the view's max_clock_tree_path instead, the
  # latest partition register, the top's registers stood 86 ps after the
  # partitions' mean at SS, and flat timing, whose port budgets count from
  # the die's mean, missed hold into the fill stage by 43 ps.
  set ::clock_tree_built 1
  set partition_latency [read_partition_latency]
  set step 0
  while {[set lead [partition_lead $partition_pins $partition_latency slow]] > 10 && $step < 16} {
    add_source_buffer $block $feed
    incr step
    estimate_parasitics -placement
  }
  foreach corner {slow fast} {
    puts [format "cts: %s, partition registers %.1f ps after the top's mean, %d source buffers" $corner \
      [partition_lead $partition_pins $partition_latency $corner] $step]
  }
  if {$lead > 30} {
    error "cts: the partitions' registers stay [format %.0f $lead] ps behind the top's"
  }
}
detailed_placement
write_db $build/4_1_tree.odb

# Setup is judged in func mode. Shift runs at 10 ns, so its paths timed at
# the flow's 1.111 ns are not real (at the top, scan_en into the partitions).
# Hold is judged and repaired with scan_en free, which covers both modes.
proc func_setup_slack {} {
  set_case_analysis 0 [get_ports scan_en]
  set slack [worst_slack -max]
  unset_case_analysis [get_ports scan_en]
  return $slack
}


# port registers against the mean
# The builder balances a clock gate with few registers coarsely, and such a
# branch of port registers came 70 ps ahead of the mean, where sign-off allows
# 30. Each branch more than 15 ps early at the slow corner gets a buffer at the
# head of its net, and one more than 15 ps late loses the nearest delay buffer
# up its branch, one round at a time.
# At the top, the registers off the ports take part too, since they make most
# of the mean: on the third pass 1,571 of its 2,695 registers stood 20 to 40 ps
# ahead of it, and 650 port registers behind clock gates 30 to 60 ps after it
# with no delay buffer up their branches (85 ps at worst, where sign-off allows
# 55.5). An early branch of either kind gets a buffer; only port branches
# lose one. Against the mean of each round, that ratchets: every buffer moves
# the mean up, and the next round finds more branches early (552 nets in
# eight rounds, the mean 60 ps later, on the first try with the fourth-pass
# partition). At the top the registers are therefore held to the mean of the
# first round. The partition's port registers stay within 14 ps of its mean
# without either.
# An early port register costs no hold on its input paths, which count from
# the reference register's early arrival and the capture's late one with no
# credit for the clock path that they share (30 ps at FF on the top's 290 ps);
# raised to the mean, the top's port registers needed 3,125 hold buffers at
# the tree stage. At the top they therefore get a buffer only when more than
# 30 ps early. Routing widens the spread: the top of commit 050897a, balanced
# to 40 ps, held its port registers within 41.6 ps of the mean at SS here and
# within 53.4 ps routed, against sign-off's 55.5 ps.
source [file join [file dirname [info script]] port_skew.tcl]
# A delay buffer up a late port register's branch can also feed a trunk. The
# builder pads trunks with chains of them: on the top of 0066c76 the nearest
# delay buffer of a late ownership-table port register was, round after
# round, a link of a ten-buffer chain ahead of two leaf buffers with 1,000
# other registers. Each removal moved all of them about 15 ps earlier, the
# next round buffered them again from the first round's mean, and after both
# balances the table's registers stood 140 to 180 ps earlier than after the
# tree, its port registers up to 87 ps ahead of the die's mean. At the top a
# delay buffer therefore goes only where every register under it stays
# within 15 ps of the mean without it, and one whose branch holds or lies
# under another one chosen in the round waits for the next round.
proc removable_delay_buffers {candidates arrivals means} {
  set offsets {}
  dict for {pin corners} $arrivals {
    dict set offsets [get_full_name $pin] [expr {[dict get $corners slow] - [dict get $means slow]}]
  }
  set taken {}
  set kept {}
  foreach name [lsort [dict keys $candidates]] {
    set cell [get_cells -of_objects [get_pins $name/Y]]
    set delay [expr {[slow_arrival [get_pins $name/Y]] - [slow_arrival [get_pins $name/A]]}]
    set sinks [clock_sinks $cell]
    set ok 1
    foreach sink $sinks {
      if {[dict exists $taken $sink]
          || ([dict exists $offsets $sink] && [dict get $offsets $sink] - $delay < -15e-12)} {
        set ok 0
        break
      }
    }
    if {$ok} {
      foreach sink $sinks {
        dict set taken $sink 1
      }
      dict set kept $name 1
    }
  }
  return $kept
}
proc balance_port_registers {block all} {
  set port_registers [port_registers]
  for {set round 0} {$round < 8} {incr round} {
    lassign [::clock_arrival::measure clk] name arrivals means
    if {$all} {
      if {$round == 0} {
        set target $means
      }
      set means $target
    }
    set early {}
    set late {}
    dict for {pin corners} $arrivals {
      set port [dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]
      if {!$port && !$all} {
        continue
      }
      set offset [expr {[dict get $corners slow] - [dict get $means slow]}]
      set net [get_full_name [get_nets -of_objects $pin]]
      if {$offset < ($all && $port ? -30e-12 : -15e-12)} {
        dict lappend early $net $pin
      } elseif {$port && $offset > 15e-12} {
        # the nearest delay buffer up the branch
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
        for {set level 0} {$level < 6 && [llength $driver]} {incr level} {
          if {[string match delaybuf* [get_full_name $driver]]} {
            dict set late [get_full_name $driver] 1
            break
          }
          set input [get_pins -quiet [get_full_name $driver]/A]
          if {![llength $input]} {
            set input [get_pins -quiet [get_full_name $driver]/CLK]
          }
          if {![llength $input]} {
            break
          }
          set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
        }
      }
    }
    if {$all} {
      set late [removable_delay_buffers $late $arrivals $means]
    }
    if {![dict size $early] && ![dict size $late]} {
      break
    }
    # At the top only the early registers' own pins move behind the buffer: a
    # register that the builder hangs on a net of the upper tree shares it
    # with the leaf buffers below, and a buffer ahead of the whole net shifted
    # every register under it (the fill stage's outputs by 24 ps, behind a
    # BUFx4f at 39 ps of slew, on the first try of the fourth pass).
    foreach net [dict keys $early] {
      if {$all} {
        set loads [dict get $early $net]
      } else {
        set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
      }
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $loads \
        -buffer_name early_clk_buffer -net_name early_clk
    }
    foreach name [dict keys $late] {
      set inst [$block findInst $name]
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
    puts "cts: round [expr {$round + 1}], a buffer on [dict size $early] early clock nets, [dict size $late] delay buffers removed"
    estimate_parasitics -placement
  }
}
# port budgets against the tree
# The SDC's budgets count from the register nearest the mean arrival when it
# is read. The top's balance moves its mean, so there it comes first, and the
# repair then reads the budgets from a register at the balanced mean (the
# first try read them from one 60 ps early and added 4,031 hold buffers).
set ::clock_tree_built 1
if {$level eq "idir"} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  balance_port_registers $block 1
  retap_late_port_branches $block 25e-12 $clock_slew_limit
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {$level ne "idir"} {
  balance_port_registers $block 0
}
puts "cts: before repair, setup [format %.1f [func_setup_slack]] ps, hold [format %.1f [worst_slack -min]] ps"

# timing repair at both corners
# The partitions' views give their input pins no transition limit, so a
# wire into them is left unbuffered (431 ps at u_bank3/req_valid) unless the
# flow bounds every pin. The level's bound is in its settings. Slew and
# capacitance keep a fifth in reserve, because extracted wires load the
# drivers more than the estimates at this stage.
set_max_transition $max_transition [current_design]
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_en]
# Hold keeps a margin for the routed parasitics and for flat timing, where
# hold inside a partition reads a few ps worse than alone.
repair_timing -hold -hold_margin 8 -verbose
detailed_placement

# Legalizing the repair's buffers moves tree cells, so the port registers are
# held to the mean once more.
estimate_parasitics -placement
balance_port_registers $block [expr {$level eq "idir"}]
if {$level eq "idir"} {
  retap_late_port_branches $block 25e-12 $clock_slew_limit
}
mend_clock_slew $clock_slew_limit
detailed_placement
check_placement -verbose
write_db $build/4_2_repaired.odb

# reports
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -min
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# func mode from here on
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1

# port registers against the mean arrival
lassign [::clock_arrival::measure clk] name arrivals means
set port_registers [port_registers]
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
