# cell area by unit in the four regions of the floorplan, and the use of each region
read_db $::env(CSE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# regions from the staging slices and the north macros
set west_face [$core xMax]
set east_face [$core xMin]
set control_base [$core yMax]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macros $box
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set west_face [expr {min($west_face, [$box xMin])}]
    set east_face [expr {max($east_face, [$box xMax])}]
  } else {
    set control_base [expr {min($control_base, [$box yMin])}]
  }
}
set regions [dict create \
  west [list [$core xMin] [$core yMin] $west_face $control_base] \
  bands [list $west_face [$core yMin] $east_face $control_base] \
  east [list $east_face [$core yMin] [$core xMax] $control_base] \
  north [list [$core xMin] $control_base [$core xMax] [$core yMax]]]

proc region_of {x y} {
  upvar regions regions
  dict for {name box} $regions {
    lassign $box low_x low_y high_x high_y
    if {$x >= $low_x && $x < $high_x && $y >= $low_y && $y < $high_y} {
      return $name
    }
  }
  return north
}

set cells {}
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {![regexp {^([^/.]+)[/.]} [$inst getName] -> unit]} {
    set unit (top)
  }
  if {$unit ni $units} {
    lappend units $unit
  }
  dict set cells $region $unit [expr {([dict exists $cells $region $unit] ? [dict get $cells $region $unit] : 0.0) + [$box getDX] * [$box getDY] / $dbu / $dbu}]
}

puts [format "%-8s %10s %10s %10s %7s" region "area um2" "macros" "cells" "use %"]
dict for {name box} $regions {
  lassign $box low_x low_y high_x high_y
  set area [expr {($high_x - $low_x) * ($high_y - $low_y) / $dbu / $dbu}]
  set macro_area 0.0
  foreach macro $macros {
    set dx [expr {min($high_x, [$macro xMax]) - max($low_x, [$macro xMin])}]
    set dy [expr {min($high_y, [$macro yMax]) - max($low_y, [$macro yMin])}]
    if {$dx > 0 && $dy > 0} {
      set macro_area [expr {$macro_area + $dx * $dy / $dbu / $dbu}]
    }
  }
  set cell_area 0.0
  if {[dict exists $cells $name]} {
    foreach {unit value} [dict get $cells $name] {
      set cell_area [expr {$cell_area + $value}]
    }
  }
  puts [format "%-8s %10.0f %10.0f %10.0f %7.1f" $name $area $macro_area $cell_area [expr {100 * ($cell_area + $macro_area) / $area}]]
}

puts ""
puts [format "%-18s %8s %8s %8s %8s" unit west bands east north]
foreach unit [lsort $units] {
  set line [format "%-18s" $unit]
  foreach name {west bands east north} {
    set value [expr {[dict exists $cells $name $unit] ? [dict get $cells $name $unit] : 0.0}]
    append line [format " %8.0f" $value]
  }
  puts $line
}
