# The top's port budgets in the flow, sourced by its settings and called by
# the route and ECO stages (flow_port_budgets) once the tree is built. The
# reference shift and the tightening are in scripts/port_budgets.tcl.

source [file join [file dirname [info script]] .. scripts port_budgets.tcl]

# The SDC's budgets and port groups (read by setup.tcl at global level) set
# again, each side tightened for its clock.
proc flow_port_budgets {stage} {
  set before [port_hold_slack]
  set tight(clk) [port_tightening clk]
  set tight(tck) [port_tightening tck]
  set groups [list \
    clk $::outside $::bank_delay $::bank_inputs $::bank_outputs \
    clk $::outside $::core_delay $::core_inputs $::core_outputs \
    clk $::outside $::fill_delay $::fill_inputs $::fill_outputs \
    clk $::outside $::test_delay [get_ports {scan_en scan_in* rst_n}] [get_ports scan_out*] \
    tck $::outside_tck $::tap_delay [get_ports {tms tdi}] [get_ports tdo] \
    tck $::outside_tck $::tap_reset_delay [get_ports trst_n] {}]
  foreach {clock reference budget inputs outputs} $groups {
    lassign $tight($clock) input_min input_max output_max output_min
    set_input_delay {*}$reference -max [expr {$budget + $input_max}] $inputs
    set_input_delay {*}$reference -min [expr {-$input_min}] $inputs
    if {[llength $outputs]} {
      set_output_delay {*}$reference -max [expr {$budget + $output_max}] $outputs
      set_output_delay {*}$reference -min [expr {-$output_min}] $outputs
    }
  }
  foreach clock {clk tck} {
    lassign $tight($clock) input_min input_max output_max output_min
    puts [format "%s: %s ports tightened by %.1f ps (input hold, output setup) and %.1f ps (input setup, output hold)" \
      $stage $clock $input_min $input_max]
  }
  puts [format "%s: worst port hold %.1f ps before, %.1f ps after" $stage $before [port_hold_slack]]
}
