source [file join [file dirname [info script]] scan_stitch.tcl]

# context fences off again, so that the legalizer keeps every cell where it is placed
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}
