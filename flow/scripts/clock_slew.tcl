# Clock pins over a slew limit, for the tree and ECO stages (sourced by both).
# Messages carry the stage's name (STAGE).

# register clock pins
# Sign-off holds register clock pins to 60 ps at TT. The tree left a few long
# nets to scattered registers (TAP, synchronizers, one port register group),
# up to 133 ps at SS on the third-pass top. Slew is judged at SS, which is
# never faster. The driver of such a net is made stronger first, which
# keeps its extracted wires; a group of registers that still sees too much
# slew, away from the driver, then gets a buffer of its own beside it.
proc clock_slew_stage {} {
  regsub {^[0-9]+_} $::env(STAGE) {} name
  regsub {_[0-9]+$} $name {} name
  return $name
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc slow_clock_nets {limit} {
  set nets {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    if {[get_property $pin slew_max] > $limit} {
      set net [get_nets -of_objects $pin]
      dict set nets [sta::sta_to_db_net $net] $net
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        return $iterm
      }
    }
  }
  return NULL
}

# On estimated wires (the tree stage) the estimate is made again after the
# drivers are resized, since insert_buffer stops on the stale one (EST-0104);
# extracted wires (the ECO stage) are kept as read.
proc repair_clock_slew {limit reach {estimate ""}} {
  set resized 0
  foreach net [dict keys [slow_clock_nets $limit]] {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      puts "[clock_slew_stage]: clock net [$net getName] has no buffer as driver, left as it is"
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    regsub {^BUF[^_]*_} $master BUFx16f_ stronger
    if {$stronger ne $master} {
      replace_cell [$inst getName] $stronger
      incr resized
    }
  }

  if {$estimate ne ""} {
    estimate_parasitics $estimate
  }

  set buffers 0
  dict for {net sta_net} [slow_clock_nets $limit] {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [iterm_xy $driver] driver_x driver_y
    set sinks {}
    foreach pin [get_pins -of_objects $sta_net -filter "direction==input"] {
      if {[get_property $pin slew_max] > $limit && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend sinks [list $pin {*}[iterm_xy [sta::sta_to_db_pin $pin]]]
      }
    }
    while {[llength $sinks]} {
      lassign [lindex $sinks 0] seed seed_x seed_y
      set group {}
      set rest {}
      foreach sink $sinks {
        lassign $sink pin x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set sinks $rest
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach sink $group {
        lassign $sink pin x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins $pin
      }
      set centre_x [expr {$sum_x / [llength $group]}]
      set centre_y [expr {$sum_y / [llength $group]}]
      if {abs($centre_x - $driver_x) + abs($centre_y - $driver_y) <= $reach} {
        continue
      }
      # Registers beside the group go behind its buffer too, even below the
      # limit. Left on the driver's net, two TAP reset synchronizer flops 10 um
      # from a new buffer, under the limit before the ECO, were reached by the
      # rerouted long wire and read 69 ps at TT in sign-off.
      foreach pin [get_pins -of_objects $sta_net -filter "direction==input"] {
        if {$pin in $pins || ![get_property $pin is_clock]
            || [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
          continue
        }
        lassign [iterm_xy [sta::sta_to_db_pin $pin]] x y
        if {abs($x - $centre_x) + abs($y - $centre_y) <= $reach} {
          lappend pins $pin
        }
      }
      set left {}
      foreach sink $sinks {
        if {[lindex $sink 0] ni $pins} {
          lappend left $sink
        }
      }
      set sinks $left
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins -location [list $centre_x $centre_y] \
        -buffer_name clock_slew_buffer -net_name clock_slew
      incr buffers
    }
  }
  puts "[clock_slew_stage]: clock nets over $limit ps, $resized drivers made stronger, $buffers buffers added"
}
# clock gates that drive macros
# The tree builder puts no buffer behind a clock gate that drives a macro's
# clock pin alone. Each probe-queue register file has such a gate on each
# port, an ICGx1, which drove its 25 fF pin with 383 to 395 ps of slew at SS
# in the first sign-off with those gates, against the library's 320 ps, and
# took 173 ps to do so. A gate whose macro clock pins see more than the
# registers' limit gets a buffer beside them.
proc slow_macro_gates {limit} {
  set gates {}
  foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set pins {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] && [get_property $pin slew_max] > $limit} {
        lappend pins $pin
      }
    }
    if {[llength $pins]} {
      dict set gates [get_full_name $cell] $pins
    }
  }
  return $gates
}
proc buffer_macro_gates {limit} {
  dict for {gate pins} [slow_macro_gates $limit] {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      lassign [iterm_xy [sta::sta_to_db_pin $pin]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins \
      -location [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]] \
      -buffer_name macro_clock_buffer -net_name macro_clk
  }
}
