# The pin access that an incremental global route runs for moved cells numbers
# a master's access-point sets in the order in which its threads finish, so two
# runs of one stage wrote different databases for the same layout (the sets of
# XNOR2x1_ASAP7_75t_SL came in either order). Before a database is written, the
# cells' access points are cleared and built again in one pass.
proc renumber_pin_access {} {
  set block [ord::get_db_block]
  foreach point [$block getAccessPoints] {
    if {[$point getMPin] ne "NULL"} {
      odb::dbAccessPoint_destroy $point
    }
  }
  foreach inst [$block getInsts] {
    $inst setPinAccessIdx -1
  }
  pin_access
}
