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

read_db $build/5_eco.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]

# fill
# Plain fillers only. Decap cells carry M1 obstructions that can meet the
# router's pin access wiring, and static IR gains nothing from them.
set fillers {}
foreach master $::env(FILL_CELLS) {
  if {[string match FILLER* $master]} {
    lappend fillers $master
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# database, DEF and netlist
# All are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match FILLER* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/final.v

# GDS
# The KLayout technology names every LEF by absolute path, because relative
# ones count from the DEF's folder and a miss only drops vias with a warning.
# The SRAMs and probe-queue register files have no layout of their own.
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set gds_files $::env(GDS_FILES)
if {[info exists ::env(BLOCK_LEFS)]} {
  lappend lefs {*}$::env(BLOCK_LEFS)
  lappend gds_files {*}$::env(BLOCK_GDS)
}
set technology [open $::env(PLATFORM_DIR)/KLayout/asap7.lyt]
set text [read $technology]
close $technology
set entries {}
foreach lef $lefs {
  append entries "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*</lef-files>} $text $entries text
set technology [open $build/final.lyt w]
puts -nonewline $technology $text
close $technology

set ::env(GDS_ALLOW_EMPTY) {fake(ram|regfile)_.*}
exec klayout -zz -rd design_name=$level -rd in_def=$build/final.def \
  -rd in_files=$gds_files -rd seal_file= -rd out_file=$build/final.gds \
  -rd tech_file=$build/final.lyt -rd layer_map= \
  -r $::env(UTILS_DIR)/def2stream.py > $build/logs/6_gds.log 2>@1

# extraction, one SPEF read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}

# reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $physical_only} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
# markers left by the last detailed route, the ECO's when it routed
set drc_report $build/5_2_route_drc.rpt
if {[file exists $build/5_eco_drc.rpt] && [file mtime $build/5_eco_drc.rpt] > [file mtime $drc_report]} {
  set drc_report $build/5_eco_drc.rpt
}
set report [open $drc_report]
set violations [regexp -all -line {^violation type} [read $report]]
close $report

# hold with scan_en free covers both modes, setup is func mode's
set hold_slow [worst_slack -min -corner slow]
set hold_fast [worst_slack -min -corner fast]
set hold_tns [total_negative_slack -min]
set_case_analysis 0 [get_ports scan_en]
set summary [open $build/6_final_summary.txt w]
foreach {key value} [list \
  cells $cells cell_area_um2 [format %.1f $cell_area] router_violations $violations \
  antenna_nets [check_antennas] \
  setup_wns_slow_ps [format %.1f [worst_slack -max -corner slow]] \
  setup_tns_slow_ps [format %.1f [total_negative_slack -max -corner slow]] \
  setup_wns_fast_ps [format %.1f [worst_slack -max -corner fast]] \
  hold_wns_slow_ps [format %.1f $hold_slow] \
  hold_wns_fast_ps [format %.1f $hold_fast] \
  hold_tns_ps [format %.1f $hold_tns] \
  mean_clock_arrival_slow_ps [format %.1f [mean_clock_arrival clk slow]] \
  mean_clock_arrival_fast_ps [format %.1f [mean_clock_arrival clk fast]]] {
  puts $summary "$key $value"
  puts "finish: $key $value"
}
close $summary

report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
