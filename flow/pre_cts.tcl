# Clock wires are estimated on M5, where the trunk and branches run, instead of the platform's
# mean layer, which is more than twice as resistive.
set_wire_rc -clock -layer M5

# The tree builder gives the SRAMs a tree of their own, clocked well ahead of the registers they
# talk to. Their clock pins are therefore taken off the clock here and hung on the register tree
# once it is built (flow/post_cts.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend ::sram_clock_pins $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}
utl::info FLW 970 "[expr {[llength $::sram_clock_pins] / 2}] SRAM clock pins taken off the clock ahead of the tree"

# Each clock gate sees the clock one gated level ahead of the registers that drive its enable,
# so its enable has the shortest time of any path. The tree builder moves every gate to the middle
# of its registers, where the small gate that drives the enable then sees up to 50 um of wire. The
# gate is placed halfway between that driver and its registers instead, and held there through
# the tree (flow/post_cts.tcl releases it).
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block [ord::get_db_block]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

set moved 0
set gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  incr gates
  set enable [[$gate findITerm ENA] getNet]
  set gated [[$gate findITerm GCLK] getNet]
  if {$enable eq "NULL" || $gated eq "NULL" || [$enable getFirstOutput] eq "NULL"} {
    continue
  }
  lassign [center [[$enable getFirstOutput] getInst]] driver_x driver_y
  set count 0
  set x 0.0
  set y 0.0
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center [$iterm getInst]] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  set target_x [expr {int(($driver_x + $x / $count) / 2)}]
  set target_y [expr {int(($driver_y + $y / $count) / 2)}]
  set blocked 0
  foreach box $macro_boxes {
    if {$target_x >= [$box xMin] && $target_x <= [$box xMax] && $target_y >= [$box yMin] && $target_y <= [$box yMax]} {
      set blocked 1
    }
  }
  if {$blocked} {
    continue
  }
  set master [$gate getMaster]
  $gate setLocation [expr {$target_x - [$master getWidth] / 2}] [expr {$target_y - [$master getHeight] / 2}]
  incr moved
}
utl::info FLW 973 "$moved of $gates clock gates moved between their enable driver and their registers"

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]]} {
    $gate setPlacementStatus FIRM
  }
}
