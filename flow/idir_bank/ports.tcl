# The partition's port budgets in the flow, sourced by its settings and
# called by the route and ECO stages (flow_port_budgets) once the tree is
# built. The reference shift and the tightening are in scripts/port_budgets.tcl.
#
# Until commit 9d949bf the ECO stage raised the margins of every path by the
# distance of the session's reference register from either corner's mean
# (3.5 to 4.8 ps), which also tightened the paths between registers, which
# the session reads as sign-off does. Judged at 9.8 ps of hold, the partition
# at that commit needed a second repair round after 101 endpoints were
# repaired in the first, and asked 129 more of it. Only the port paths are
# tightened now, by the side and the amount that sign-off reads worse, as at
# the top.

source [file join [file dirname [info script]] .. scripts port_budgets.tcl]

# The SDC's budgets and port groups (read by setup.tcl at global level) set
# again, each side tightened.
proc flow_port_budgets {stage} {
  set before [port_hold_slack]
  lassign [port_tightening clk] input_min input_max output_max output_min
  set inputs [list \
    $::request_in $::request_inputs \
    $::request_in [get_ports rst_n] \
    $::probe_in [get_ports probe_ready] \
    $::control_in $::control_inputs \
    $::scan_in_delay [get_ports scan_in*]]
  foreach {budget ports} $inputs {
    set_input_delay {*}$::outside -max [expr {$budget + $input_max}] $ports
    set_input_delay {*}$::outside -min [expr {-$input_min}] $ports
  }
  set outputs [list \
    $::request_out [get_ports req_ready] \
    $::probe_out $::probe_outputs \
    $::status_out $::status_outputs \
    $::scan_out_delay [get_ports scan_out*]]
  foreach {budget ports} $outputs {
    set_output_delay {*}$::outside -max [expr {$budget + $output_max}] $ports
    set_output_delay {*}$::outside -min [expr {-$output_min}] $ports
  }
  puts [format "%s: clk ports tightened by %.1f ps (input hold, output setup) and %.1f ps (input setup, output hold)" \
    $stage $input_min $input_max]
  puts [format "%s: worst port hold %.1f ps before, %.1f ps after" $stage $before [port_hold_slack]]
}
