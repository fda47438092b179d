# Port registers' clock arrival against the mean of all registers, which
# sign-off's port skew reads at SS, and the move of late port branches up
# their clock path. Sourced by the tree stage, whose balance uses these
# procedures, and by the ECO stage, which checks the spread on the routed
# database. Needs clock_slew.tcl.

# registers that an input port reaches or that reach an output port, scan_en
# left out
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend inputs $port
    }
  }
  set registers {}
  foreach cell [concat \
    [get_fanout -from $inputs -flat -endpoints_only -only_cells -trace_arcs enabled] \
    [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells -trace_arcs enabled]] {
    dict set registers [get_full_name $cell] 1
  }
  return $registers
}

# clock pins under a cell, through buffers, inverters and clock gates
proc clock_sinks {cell} {
  set sinks {}
  set cells [list $cell]
  while {[llength $cells]} {
    set cells [lassign $cells cell]
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      foreach load [get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
        set next [get_cells -of_objects $load]
        if {[regexp {^(BUF|INV|ICG)} [get_property $next ref_name]]} {
          lappend cells $next
        } else {
          lappend sinks [get_full_name $load]
        }
      }
    }
  }
  return $sinks
}
proc slow_arrival {pin} {
  dict get [lindex [dict values [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]] 0] slow
}

# late port branches
# A late port register whose nearest delay buffer also feeds registers that
# would then come early keeps its delay under the balance above: on a trial of
# this stage on the placed partition's views, a probe queue's read data
# registers stood 52.5 ps after the mean at SS at the end of the stage, behind
# their port clock gate, a leaf buffer and a chain of delay buffers that other
# gates share, where sign-off allows 55.5 ps and routing widens the spread.
# At the top such a branch is taken off its chain: the gate or buffer at its
# head gets its clock from a net further up, past delay and tree buffers but
# never past a clock gate, at the point that brings its registers nearest
# the mean without any of them coming more than 15 ps early (30 ps for a port
# register). The head's own branch alone moves, and a move that leaves the
# head's clock slower than the stage's slew limit goes back. On the same
# trial the port registers then stood within 34.0 ps of the mean at SS, the
# probe queue's at +16.8 ps.
# The ECO stage passes a buffer cell and its delay: it moves in one round on
# the parasitics that it read, and a new buffer beside the tap's driver then
# drives each moved head, so that the long wire gets a driver of its own.
proc clock_path_up {pin} {
  set path {}
  for {set level 0} {$level < 16} {incr level} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} {
      break
    }
    set cell [get_cells -of_objects $driver]
    lappend path [list $cell $driver]
    set pin [get_pins -quiet [get_full_name $cell]/A]
    if {![llength $pin]} {
      set pin [get_pins -quiet [get_full_name $cell]/CLK]
    }
    if {![llength $pin]} {
      break
    }
  }
  return $path
}
proc retap_late_port_branches {block late_limit slew_limit {buffer {}}} {
  set port_registers [port_registers]
  set total 0
  set undo {}
  set rounds [expr {[llength $buffer] ? 1 : 4}]
  set buffer_delay [expr {[llength $buffer] ? [lindex $buffer 1] : 0.0}]
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [::clock_arrival::measure clk] name arrivals means
    set mean [dict get $means slow]
    set late {}
    dict for {pin corners} $arrivals {
      if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]
          && [dict get $corners slow] - $mean > $late_limit} {
        lappend late [list $pin [expr {[dict get $corners slow] - $mean}]]
      }
    }
    set taken {}
    set moves {}
    foreach entry [lsort -real -decreasing -index 1 $late] {
      lassign $entry pin offset
      set path [clock_path_up $pin]
      set best {}
      # the head: one of the three cells nearest the register, not a delay buffer
      for {set head 0} {$head < 3 && $head + 2 < [llength $path]} {incr head} {
        set cell [lindex $path $head 0]
        if {[string match delaybuf* [get_full_name $cell]]} {
          continue
        }
        set sinks [clock_sinks $cell]
        if {[llength [lmap sink $sinks {expr {[dict exists $taken $sink] ? 1 : [continue]}}]]} {
          continue
        }
        set from [slow_arrival [lindex $path [expr {$head + 1}] 1]]
        for {set tap [expr {$head + 2}]} {$tap < [llength $path]} {incr tap} {
          # cells skipped: delay and tree buffers only
          set skipped [get_property [lindex $path [expr {$tap - 1}] 0] ref_name]
          if {![string match BUF* $skipped]} {
            break
          }
          set gain [expr {$from - [slow_arrival [lindex $path $tap 1]] - $buffer_delay}]
          set earliest 1.0
          set latest -1.0
          foreach sink $sinks {
            set sink_pin [get_pins $sink]
            if {![dict exists $arrivals $sink_pin]} {
              continue
            }
            set moved [expr {[dict get $arrivals $sink_pin slow] - $mean - $gain}]
            set limit [expr {[dict exists $port_registers [get_full_name [get_cells -of_objects $sink_pin]]] ? -30e-12 : -15e-12}]
            set earliest [expr {min($earliest, $moved - $limit)}]
            set latest [expr {max($latest, $moved)}]
          }
          if {$earliest < 0} {
            break
          }
          if {![llength $best] || $latest < [lindex $best 2]} {
            set best [list $cell [lindex $path $tap 1] $latest $sinks]
          }
        }
      }
      if {[llength $best] && [lindex $best 2] < $offset - 5e-12} {
        lassign $best cell tap latest sinks
        foreach sink $sinks {
          dict set taken $sink 1
        }
        lappend moves [list $cell $tap]
      }
    }
    if {![llength $moves]} {
      break
    }
    foreach move $moves {
      lassign $move cell tap
      set inst [sta::sta_to_db_inst $cell]
      set input [$inst findITerm A]
      set sta_input [get_pins -quiet [get_full_name $cell]/A]
      if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
        set sta_input [get_pins [get_full_name $cell]/CLK]
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $tap]]
      set driver [sta::sta_to_db_inst [get_cells -of_objects $tap]]
      if {[llength $buffer]} {
        # the buffer goes in first, on the head's own net, and its input then
        # moves to the tap through the timer's own edits, which keep the
        # parasitics that it read (the other order stops with EST-0104)
        lassign [iterm_xy [sta::sta_to_db_pin $tap]] x y
        insert_buffer -buffer_cell [lindex $buffer 0] -load_pins [list $sta_input] -location [list $x $y] \
          -buffer_name port_skew_buffer -net_name port_skew_clk
        set new_input [get_pins [get_full_name [get_cells -of_objects \
          [get_pins -of_objects [get_nets -of_objects $sta_input] -filter "direction == output"]]]/A]
        disconnect_pin [get_nets -of_objects $new_input] $new_input
        connect_pin [get_nets -of_objects $tap] $new_input
        continue
      }
      # a delay buffer sized down as a link of a chain drives a branch now,
      # so it gets back the balancer's cell
      set master [$driver getMaster]
      if {[string match delaybuf* [$driver getName]] && [$master getName] ne $::tree_root} {
        $driver swapMaster [[ord::get_db] findMaster $::tree_root]
      }
      lappend undo [list $input [$input getNet] $sta_input $driver $master]
      $input disconnect
      $input connect $net
    }
    if {[llength $buffer]} {
      incr total [llength $moves]
      puts "[clock_slew_stage]: [llength $moves] late port branches moved up their clock path behind a new buffer"
      break
    }
    estimate_parasitics -placement
    # a move that leaves its new clock net slow at the head goes back
    set kept [llength $moves]
    set reverted {}
    set used {}
    foreach entry $undo {
      lassign $entry input net pin driver master
      if {[get_property $pin slew_max] > $slew_limit} {
        $input disconnect
        $input connect $net
        dict set reverted $driver $master
        incr kept -1
      } else {
        dict set used $driver 1
      }
    }
    dict for {driver master} $reverted {
      if {![dict exists $used $driver]} {
        $driver swapMaster $master
      }
    }
    set undo {}
    estimate_parasitics -placement
    incr total $kept
    puts "[clock_slew_stage]: round [expr {$round + 1}], [llength $moves] late port branches moved up their clock path,\
      [expr {[llength $moves] - $kept}] moved back for slew"
    if {!$kept} {
      break
    }
  }
  return $total
}

# worst late and early offsets of the port registers from the mean arrival of
# all registers at a corner, in seconds, with the registers at each
proc port_register_spread {corner} {
  set port_registers [port_registers]
  lassign [::clock_arrival::measure clk] name arrivals means
  set mean [dict get $means $corner]
  set late {0.0 {}}
  set early {0.0 {}}
  dict for {pin corners} $arrivals {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $port_registers $cell]} {
      continue
    }
    set offset [expr {[dict get $corners $corner] - $mean}]
    if {$offset > [lindex $late 0]} {
      set late [list $offset $cell]
    }
    if {$offset < [lindex $early 0]} {
      set early [list $offset $cell]
    }
  }
  return [list $late $early]
}

# a buffer ahead of the port registers more than limit early at SS, one for
# the early pins of each clock net
proc buffer_early_port_registers {limit cell} {
  set port_registers [port_registers]
  lassign [::clock_arrival::measure clk] name arrivals means
  set mean [dict get $means slow]
  set early {}
  dict for {pin corners} $arrivals {
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]
        && [dict get $corners slow] - $mean < -$limit} {
      dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  foreach net [dict keys $early] {
    insert_buffer -buffer_cell $cell -load_pins [dict get $early $net] \
      -buffer_name early_port_buffer -net_name early_port_clk
  }
  puts "[clock_slew_stage]: a buffer ahead of early port registers on [dict size $early] clock nets"
}
