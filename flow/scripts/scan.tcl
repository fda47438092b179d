source [file join [file dirname [info script]] libraries.tcl]
read_db $build/2_2_pdn.odb
source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# flops kept out of scan
# TAP registers run on tck and synchronizer stages must keep their two clean
# stages, so neither joins a chain.
set excluded {}
if {[llength [get_clocks -quiet tck]]} {
  foreach cell [all_registers -clock tck] {
    dict set excluded [[sta::sta_to_db_inst $cell] getName] tck
  }
}
foreach inst [$block getInsts] {
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      dict set excluded [$inst getName] synchronizer
    }
  }
}

# swap
# Instances are rebuilt rather than swapped in place, because the scan twin has
# two more pins than the plain flop.
set swapped 0
set kept 0
set report [open $build/2_3_scan.rpt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  if {[dict exists $excluded $name]} {
    puts $report "kept $name [dict get $excluded $name]"
    incr kept
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}

# flops of any other kind stay as they are and are listed
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] || ![[$inst getMaster] isSequential]} {
    continue
  }
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    continue
  }
  if {![dict exists $excluded [$inst getName]]} {
    puts $report "other [$inst getName] $master"
  }
}
close $report
puts "scan: $swapped flops swapped, $kept kept out"

global_connect
write_db $build/2_3_scan.odb
