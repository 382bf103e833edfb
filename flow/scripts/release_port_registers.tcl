# Port registers go back to the placers for sizing and legalization

set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [odb::dbBoolProperty_find $inst pfd_port_register] != "NULL" } {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 933 "Released $released port registers."
