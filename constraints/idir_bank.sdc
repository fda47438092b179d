set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set period [dict get {func 1111 shift 10000} $mode]

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable by mode
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_en is 0 in func and 1 in shift. The flow sets no mode and leaves it
  # free, so that shift paths also get hold repair.
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# drive and load
# Views written for the top leave the driver off, because write_timing_model
# would count it into every arc from the clock port.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# the macro view is typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# port budgets
# Requests and probes cross up to 220 um of the top's spine, so the top takes
# the larger share of those cycles (specification, Port budgets between the
# levels).
set request_in 750
set request_out 800
set probe_in 700
set probe_out 850
set control_in 400
set status_out 500
set scan_in_delay 333
set scan_out_delay 333
if {$mode eq "shift"} {
  foreach budget {request_in request_out probe_in probe_out control_in status_out scan_in_delay scan_out_delay} {
    set $budget [expr {0.3 * $period}]
  }
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# request port
set request_inputs [get_ports {req_valid req_op* req_core* req_struct* req_addr* req_id*}]
set_input_delay {*}$outside -max $request_in $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max $request_out [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# reset, registered again at the port
set_input_delay {*}$outside -max $request_in [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# probe port
set probe_outputs [get_ports {probe_valid probe_kind* probe_addr* probe_holders* probe_id* probe_slot*}]
set_output_delay {*}$outside -max $probe_out $probe_outputs
set_output_delay {*}$outside -min 0 $probe_outputs
set_input_delay {*}$outside -max $probe_in [get_ports probe_ready]
set_input_delay {*}$outside -min 0 [get_ports probe_ready]

# release, configuration and BIST start
set control_inputs [get_ports {release_* cfg_* bist_start scan_en}]
set_input_delay {*}$outside -max $control_in $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# status
set status_outputs [get_ports {init_done empty bist_done bist_fail*}]
set_output_delay {*}$outside -max $status_out $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# scan chains
set_input_delay {*}$outside -max $scan_in_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_out_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
