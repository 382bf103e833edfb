# Loop flops back to the placers for sizing and legalization

set block [ord::get_db_block]
set region [$block findRegion loop_state]
if { $region != "NULL" } {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  utl::info FLW 952 "Loop region removed."
}
