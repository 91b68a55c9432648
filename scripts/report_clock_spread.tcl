# cell area and clock buffers in 5 um squares, and clock pin slew on the placement estimate
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CSE_SPREAD_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set square 5.0
set area {}
set buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $square)}],[expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $square)}]"
  dict set area $key [expr {([dict exists $area $key] ? [dict get $area $key] : 0.0) + \
    [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match clkbuf* [$inst getName]]} {
    dict incr buffers $key
  }
}

set full 0
set worst_key ""
set worst_use 0.0
dict for {key value} $area {
  set use [expr {100.0 * $value / ($square * $square)}]
  if {$use > 75.0} {
    incr full
  }
  if {$use > $worst_use} {
    set worst_use $use
    set worst_key $key
  }
}
set most_key ""
set most 0
dict for {key count} $buffers {
  if {$count > $most} {
    set most $count
    set most_key $key
  }
}
puts [format "squares over 75%% of cell area: %d, fullest %.1f%% at %s (in squares of %.0f um)" \
  $full $worst_use $worst_key $square]
puts [format "most clock buffers in a square: %d at %s" $most $most_key]

set pins 0
set over 0
set worst 0.0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  incr pins
  set worst [expr {max($worst, $slew)}]
  if {$slew > 60.0} {
    incr over
  }
}
if {$pins == 0} {
  utl::error FLW 985 "no clock pins found"
}
puts [format "clock pin slew over %d pins: worst %.1f ps, %d over 60 ps (slowest loaded corner)" $pins $worst $over]
