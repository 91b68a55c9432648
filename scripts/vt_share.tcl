# share of each threshold flavour among the standard cells, and utilization of the core
read_db $::env(CSE_ODB)
if {[info exists ::env(CSE_MUTATE)] && $::env(CSE_MUTATE) ne ""} {
  source $::env(CSE_MUTATE)
}
set limit 32.0
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set counts {L 0 R 0 SL 0}
set cell_area 0.0
set macro_area 0.0
set other 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {![string match CORE* [$master getType]]} {
    continue
  }
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    incr other
  }
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0 || $other > 0} {
  puts "FAIL vt_share: $total cells with a known flavour, $other without"
  exit 1
}
foreach flavour {L R SL} {
  puts [format "%-4s %8d cells %6.1f%%" ${flavour}VT [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
set core [$block getCoreArea]
set core_area [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / $dbu / $dbu}]
puts [format "utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  puts [format "FAIL slvt_share: %.1f%% of %d cells, limit %.0f%%" $share $total $limit]
  exit 1
}
puts [format "PASS slvt_share: %.1f%% of %d cells, limit %.0f%%" $share $total $limit]
