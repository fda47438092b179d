source [file join [file dirname [info script]] libraries.tcl]
read_db $build/2_1_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
# The partition's M6 straps are its supply pins, on which the top's M7 lands.
if {$level eq "idir_bank"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins M9
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.50
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# upper grid
# Default V6 and V8 arrays break the cut spacing of the kit's rules, so the
# connections above M6 get an explicit cut pitch.
if {$level eq "idir"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.0 -offset 3.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.0 -offset 3.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# memories
# Core M5 straps pass over the SRAMs and land on their M4 rails.
set memory [dict get {idir_bank fakeram_256x64 idir fakeregfile_32x46} $level]
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

# partitions
if {$level eq "idir"} {
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells idir_bank \
    -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}

# A generated via whose landings don't enclose its cut is removed with only a
# warning, and nothing replaces it (PDN generator pull request on generated-via
# enclosure, sections Summary and Consequences and limits). Any failed via
# stops the stage, and the flow's log check does the same for removal messages.
set failed_vias $build/2_2_pdn_failed_vias.rpt
file delete $failed_vias
pdngen -failed_via_report $failed_vias
if {[file exists $failed_vias] && [file size $failed_vias] > 0} {
  error "pdn: vias failed, see $failed_vias"
}

# every instance on both rails
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_2_pdn.odb
