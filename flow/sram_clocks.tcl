# SRAM clock pins back on the clock, each through a buffer of its own on the branch that feeds the
# leaf of the nearest flop, so that the SRAMs share the registers' insertion delay. An SRAM clock pin
# loads 25 fF, as much as a whole leaf of registers, so it is not hung on the leaf itself.
proc clock_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match BUF* $master_name]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[clock_leaves $output]
      }
    } elseif {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend leaves [list $net {*}[$inst getLocation]]
    }
  }
  return $leaves
}

set block [ord::get_db_block]
set leaves_of {}
set index 0
foreach {iterm net_name} $::sram_clock_pins {
  if {![dict exists $leaves_of $net_name]} {
    dict set leaves_of $net_name [clock_leaves [$block findNet $net_name]]
  }
  set leaves [dict get $leaves_of $net_name]
  if {[llength $leaves] == 0} {
    utl::error FLW 971 "no register on the tree of $net_name for [[$iterm getInst] getName]"
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  set driver [$nearest getFirstOutput]
  if {$driver eq "NULL"} {
    $iterm connect $nearest
    continue
  }
  set leaf_buffer [$driver getInst]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "sram_clock_buffer_$index"]
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  set net [odb::dbNet_create $block "sram_clock_net_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
utl::info FLW 972 "[expr {[llength $::sram_clock_pins] / 2}] SRAM clock pins hung on the register tree through $index buffers"
