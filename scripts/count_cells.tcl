# cells of each unit in a synthesized or placed database, by the first level of the hierarchy
read_db $::env(CSE_ODB)
set block [ord::get_db_block]

set counts {}
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^([^/.]+)[/.]} $name -> unit]} {
    dict incr counts $unit
  } else {
    dict incr counts (top)
  }
}

set total 0
puts [format "%-24s %8s" unit cells]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "%-24s %8d" $unit $count]
  incr total $count
}
puts [format "%-24s %8d" total $total]
puts [format "%-24s %8d" macros $macros]
