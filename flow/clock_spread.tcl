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

# Leaves wider than the clusters. The tree builder gave 1,019 of its leaf nets registers that
# spread wider than its cluster diameter of 20 um (run closure6), most of them under the save mover's
# entry gates, whose registers spread over about 41 x 72 um; the routed entry leaves of run closure4
# gave 249 clock pins over the 60 ps slew limit at TT. Such a leaf is halved along its longer side
# until every part spans at most 20 um, and each part gets a BUFx12 of its own on the leaf's input
# net, so that the tree keeps its depth. The buffers are placed by the step below.
set ::leaf_span_um 20.0
set ::leaf_master BUFx12_ASAP7_75t_L

proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  return $sinks
}

proc sinks_span {sinks} {
  set xs [lmap s $sinks {lindex $s 0}]
  set ys [lmap s $sinks {lindex $s 1}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc halve {sinks limit} {
  if {[llength $sinks] < 2} {
    return [list $sinks]
  }
  lassign [sinks_span $sinks] dx dy
  if {$dx <= $limit && $dy <= $limit} {
    return [list $sinks]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halve [lrange $sorted 0 [expr {$half - 1}]] $limit] [halve [lrange $sorted $half end] $limit]]
}

proc split_leaves {} {
  set block [ord::get_db_block]
  set limit [expr {int($::leaf_span_um * [$block getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster $::leaf_master]
  set split 0
  set added 0
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] && [[$inst getMaster] getType] eq "CORE" && [tree_level $inst] == 0} {
      lappend leaves $inst
    }
  }
  foreach inst $leaves {
    set net [output_net $inst]
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$net eq "NULL" || $input eq "NULL"} {
      continue
    }
    set sinks [leaf_sinks $net]
    if {[llength $sinks] < 2} {
      continue
    }
    set groups [halve $sinks $limit]
    if {[llength $groups] < 2} {
      continue
    }
    incr split
    $inst swapMaster $master
    foreach group [lrange $groups 1 end] {
      set index [incr ::leaf_split_count]
      set buffer [odb::dbInst_create $block $master clkbuf_split_$index]
      set output [odb::dbNet_create $block clknet_split_$index]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $output
      }
      set first [lindex $group 0]
      $buffer setLocation [lindex $first 0] [lindex $first 1]
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  utl::info FLW 974 "$split leaf clock nets wider than $::leaf_span_um um split, $added buffers added"
}
set ::leaf_split_count 0
split_leaves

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
