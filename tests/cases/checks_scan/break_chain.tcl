# Open the scan input of one flop, as a lost stitch would leave it

set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] != "NULL" } {
    lappend names [$inst getName]
  }
}
set victim [$block findInst [lindex [lsort $names] 0]]
[$victim findITerm SI] disconnect
puts "opened SI of [$victim getName]"
