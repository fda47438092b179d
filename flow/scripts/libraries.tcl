source $::env(ORFS_VARS)
source $::env(SETTINGS)
set build $::env(BUILD)
set level $::env(LEVEL)

source $::env(PLATFORM_TCL)

# one corner a session, slow unless named
set corner [expr {[info exists ::env(LIB_CORNER)] ? $::env(LIB_CORNER) : "slow"}]
set cell_libs [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($cell_libs) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
if {[info exists ::env(BLOCK_LIBS_$corner)]} {
  foreach lib $::env(BLOCK_LIBS_$corner) {
    read_liberty $lib
  }
}
