# a restore slice turned to face west, a west pin moved to the east edge, a scan chain cut and the
# restore context moved to the west edge
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^u_restore_mover[./].*u_slice3[./]u_macro$} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

set die [$block getDieArea]
set pin [lindex [[$block findBTerm se_cmd_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set low [$box yMin]
set high [$box yMax]
set width [expr {[$box xMax] - [$box xMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $low [$die xMax] $high

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

set west [expr {[[$block getCoreArea] xMin] + 2 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {[string match u_restore_ctx* [$inst getName]]} {
    $inst setLocation $west [lindex [$inst getLocation] 1]
  }
}
