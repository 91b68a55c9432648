# The tree builder puts each buffer at the centre of its loads. The save mover's buffer entries
# each span most of their region, so the trees of 64 entries stacked their buffers on the same
# three spots, which the legalizer then spread over a 90% full column (run closure3). Each buffer
# below the root level is moved beside its most central load instead, leaves first, and the
# design is legalized again. The builder's dummy loads are left out of the choice and follow
# their buffer.
proc load_centers {net} {
  set centers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
      set box [[$iterm getInst] getBBox]
      lappend centers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $centers
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc tree_level {inst} {
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return 0
  }
  set level 0
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match clkbuf* [$load getName]]} {
      set level [expr {max($level, [tree_level $load] + 1)}]
    }
  }
  return $level
}

set block [ord::get_db_block]
set buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    lappend buffers [list $inst [tree_level $inst]]
  }
}

# Buffers of entries whose registers share their columns would still meet beside the same
# registers, so a spot of 2 um takes at most two buffers, and a buffer whose nearer spots are taken
# goes beside its next most central load.
set spot_size [expr {2 * [$block getDbUnitsPerMicron]}]
set buffers_per_spot 2
proc spot_of {center} {
  upvar spot_size spot_size
  return "[expr {[lindex $center 0] / $spot_size}],[expr {[lindex $center 1] / $spot_size}]"
}
set taken {}

set moved 0
foreach entry [lsort -integer -index 1 $buffers] {
  lassign $entry inst level
  # the upper levels of each clock's own tree keep the builder's balanced places
  set input_driver ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input_driver [[$iterm getNet] getFirstOutput]
    }
  }
  set below_gate [expr {$input_driver ne "" && $input_driver ne "NULL" && \
    [string match ICG* [[[$input_driver getInst] getMaster] getName]]}]
  if {$level > 0 && !$below_gate} {
    continue
  }
  set net [output_net $inst]
  if {$net eq "NULL"} {
    continue
  }
  set centers [load_centers $net]
  if {[llength $centers] == 0} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach center $centers {
    set sum_x [expr {$sum_x + [lindex $center 0]}]
    set sum_y [expr {$sum_y + [lindex $center 1]}]
  }
  set mean_x [expr {$sum_x / [llength $centers]}]
  set mean_y [expr {$sum_y / [llength $centers]}]
  set ranked {}
  foreach center $centers {
    lappend ranked [list [expr {abs([lindex $center 0] - $mean_x) + abs([lindex $center 1] - $mean_y)}] $center]
  }
  set best [lindex [lsort -real -index 0 $ranked] 0 1]
  foreach candidate [lsort -real -index 0 $ranked] {
    set spot [spot_of [lindex $candidate 1]]
    if {![dict exists $taken $spot] || [dict get $taken $spot] < $buffers_per_spot} {
      set best [lindex $candidate 1]
      break
    }
  }
  dict incr taken [spot_of $best]
  set master [$inst getMaster]
  $inst setLocation [expr {int([lindex $best 0] - [$master getWidth] / 2)}] \
    [expr {int([lindex $best 1] - [$master getHeight] / 2)}]
  incr moved

  # the builder's dummy loads go with their buffer
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match clkload* [$load getName]]} {
      $load setLocation [expr {int([lindex $best 0])}] [expr {int([lindex $best 1])}]
    }
  }
}
utl::info FLW 979 "$moved clock buffers moved beside their most central load"

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
