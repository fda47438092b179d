set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set period [dict get {func 1111 shift 10000} $mode]

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# tck
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 33 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# scan enable by mode
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_en is 0 in func and 1 in shift. The flow sets no mode and leaves it
  # free, so that shift paths also get hold repair.
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# the probe-queue view is typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# port budgets
set bank_delay 444
set core_delay 556
set fill_delay 500
set test_delay 333
set tap_delay 5000
set tap_reset_delay 6000
if {$mode eq "shift"} {
  foreach budget {bank_delay core_delay fill_delay test_delay} {
    set $budget [expr {0.3 * $period}]
  }
}

# Budgets count from the top level's own registers, the only ones that the
# top's sign-off sees. Flat timing of the die defines port_reference to pick
# its reference from the same registers.
source /opt/signoff/sdc.tcl
if {[info procs ::port_reference] ne ""} {
  set outside [::port_reference clk]
  set outside_tck [::port_reference tck]
} else {
  set outside [at_mean_arrival clk]
  set outside_tck [at_mean_arrival tck]
}

# bank ports, south
set bank_inputs [get_ports {bank_req_valid* bank_req_op* bank_req_core* bank_req_struct* bank_req_addr* bank_req_id* bank_grant_ready*}]
set bank_outputs [get_ports {bank_req_ready* bank_grant_valid* bank_grant_id* bank_dir_ready}]
set_input_delay {*}$outside -max $bank_delay $bank_inputs
set_input_delay {*}$outside -min 0 $bank_inputs
set_output_delay {*}$outside -max $bank_delay $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs

# core ports, north
set core_inputs [get_ports {core_credit* core_ack_valid* core_ack_entry*}]
set core_outputs [get_ports {core_probe_valid* core_probe_data* core_dir_ready}]
set_input_delay {*}$outside -max $core_delay $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $core_delay $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# fill bus, south in and north out
set fill_inputs [get_ports {fill_in_valid fill_in_data*}]
set fill_outputs [get_ports {fill_out_valid fill_out_data*}]
set_input_delay {*}$outside -max $fill_delay $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs
set_output_delay {*}$outside -max $fill_delay $fill_outputs
set_output_delay {*}$outside -min 0 $fill_outputs

# scan, west
set_input_delay {*}$outside -max $test_delay [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $test_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# reset
set_input_delay {*}$outside -max $test_delay [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
# rst_n is asynchronous and enters only the two-stage reset synchronizer. The
# bound keeps its wire within one clk period of the mode, and hold has no
# meaning there.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# TAP, west
set_input_delay {*}$outside_tck -max $tap_delay [get_ports {tms tdi}]
set_input_delay {*}$outside_tck -min 0 [get_ports {tms tdi}]
set_output_delay {*}$outside_tck -max $tap_delay [get_ports tdo]
set_output_delay {*}$outside_tck -min 0 [get_ports tdo]
set_input_delay {*}$outside_tck -max $tap_reset_delay [get_ports trst_n]
set_input_delay {*}$outside_tck -min 0 [get_ports trst_n]
# trst_n is asynchronous to tck and resets only the TAP. Its release must
# settle within half a tck period, and hold has no meaning there.
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# tck and clk crossings
# The BIST start level enters clk through a two-stage synchronizer. The bound
# of one functional clk period keeps its wire short, and hold is not checked
# across the asynchronous boundary.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# BIST done goes back to tck through a synchronizer, and fail is copied only
# while the synchronized done is high. fail changes only at the end of a run,
# before done rises, and keeps its value through rst_n. The same bound keeps
# the bus skew under one clk period.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
