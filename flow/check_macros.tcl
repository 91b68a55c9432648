# check_placement leaves fixed macros out, so their places are checked here
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![$inst isFixed]} {
    utl::error FLW 912 "macro [$inst getName] has no place in the floorplan"
  }
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::error FLW 915 "macro [$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 913 "macro [$inst getName] lies outside the core"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 914 "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend placed $inst
}
