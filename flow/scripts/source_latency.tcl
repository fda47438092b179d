# Source latency of a top against its partitions, sourced by the tree and ECO
# stages. A partition's registers arrive on average the mean latency that its
# abstract stage writes beside its views after its clock pin. The top's own
# registers are held to that arrival by buffers ahead of the top's tree root,
# between the clock port and the tree.

# the clock pins of the hardened partitions (the macros that are no fakeram
# or fakeregfile)
proc partition_clock_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fake* [$master getName]]} {
      lappend pins [$inst findITerm clk]
    }
  }
  return $pins
}

# {corner ps}: the partitions' mean register latency after the pin
proc read_partition_latency {} {
  set latency {}
  foreach corner {slow fast} {
    set file [open $::env(BLOCK_LATENCY_$corner)]
    dict set latency $corner [string trim [read $file]]
    close $file
  }
  return $latency
}

# how far in ps the partitions' mean register arrives after the top's
proc partition_lead {pins latency corner} {
  set top [mean_clock_arrival clk $corner]
  set arrivals {}
  foreach pin $pins {
    set sta_pin [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    lappend arrivals [dict get [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise] clk $corner]
  }
  set partition [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] * 1e12 + [dict get $latency $corner]}]
  expr {$partition - $top}
}

# One more buffer at the clock port ahead of every load of the port's net
# but the partition feed's first buffer.
proc add_source_buffer {block feed} {
  set port [$block findBTerm clk]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$port getFirstPinLocation] found port_x port_y
  set loads {}
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne $feed} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $loads \
    -location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu)}]] \
    -buffer_name clk_source_delay -net_name clk_source_delay
}
