# Threshold-voltage swaps on a routed database. The platform's R, L and SL flavours of a cell have
# the same outline, pins and routing obstructions in their LEF and differ only in their implant
# layers, so a swap moves no cell and changes no wire: it needs no new routing and no new legality
# check, only a new GDS. The repair after routing uses it ahead of any round that routes again.
#
# vt_repair::setup: each cell on the data path of a setup endpoint within the margin goes one
# flavour faster (R to L, L to SL), and every swap that then lies on the path of a hold endpoint
# within the hold margin is undone.
# vt_repair::hold: each cell on the data path of a hold endpoint within the margin goes one flavour
# slower (SL to L, L to R), and every swap that then lies on the path of a setup endpoint within the
# setup margin is undone.
# vt_repair::hold_leaves: for each hold endpoint still below the target (0 ps in use) once the data
# path swaps are done, the buffer that clocks the capturing register goes one flavour faster, or
# else the one that clocks the launching register one flavour slower. Such a swap moves the clock of
# every register on that buffer, so it is kept only if the sum of the hold slack below the target
# over the design's endpoints rises, its worst hold slack does not fall, and its worst setup slack stays at or above the smaller of the
# setup margin and its value before.
# Other clock network cells, clock gates and macros are left alone. With both corners loaded, setup
# is timed at the slow corner and hold at the fast one.

namespace eval vt_repair {
  variable faster {R L L SL SL SL}
  variable slower {SL L L R R R}
  variable swaps 0
  variable undone 0
  # every kept swap: instance, old master, new master
  variable record {}
  # A swap takes the parasitics off the nets of the swapped cell, whichever command makes it, and
  # the timing then reads those nets as bare pins: on the clock tree database of run closure7 the
  # scan enable's hold endpoints read 130 ps early after the setup swaps of their flops. This
  # command puts the parasitics back after each set of swaps.
  variable refresh {}
}

# the flavour of a master name, or "" for a cell without one (macros)
proc vt_repair::flavour {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}

proc vt_repair::renamed {master flavour} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_$flavour"]
}

# output pins, as database pins, of the cells on the data part of a path. The path's pins run from
# its endpoint back through the launching register to the clock source, so the clock network's pins
# are left out. A pin is taken to the database by the timing graph's own map: its printed name
# escapes the brackets of register names, which the database's name lookup does not find, so that
# no register was ever swapped in run closure7.
proc vt_repair::data_outputs {path} {
  set outputs {}
  foreach pin [[$path path] pins] {
    if {[sta::is_clock $pin] || [get_property $pin direction] ne "output"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^ICG} [$master getName]]} {
      continue
    }
    lappend outputs $iterm
  }
  return $outputs
}

# swaps the cell of a database output pin one step in the given direction; returns the old master or ""
proc vt_repair::step {iterm direction} {
  variable faster
  variable slower
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set flavour [flavour $master]
  if {$flavour eq ""} {
    return ""
  }
  set to [dict get [expr {$direction eq "faster" ? $faster : $slower}] $flavour]
  if {$to eq $flavour} {
    return ""
  }
  set new [renamed $master $to]
  if {[[ord::get_db] findMaster $new] eq "NULL" || [llength [get_lib_cells -quiet */$new]] == 0} {
    return ""
  }
  $inst swapMaster [[ord::get_db] findMaster $new]
  return $master
}

proc vt_repair::undo {iterm master} {
  set inst [$iterm getInst]
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# endpoints within a margin (ps), each with the output pins of its worst path. The endpoints are
# found first and their paths one query at a time, since a query frees the paths of the one before.
proc vt_repair::endpoints {delay margin count} {
  set names {}
  foreach path [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  set found {}
  foreach name [lsort -unique $names] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports $name]
    }
    set path [lindex [find_timing_paths -to $pin -path_delay $delay -group_path_count 1] 0]
    lappend found $name [data_outputs $path]
  }
  return $found
}

# Undoes every swap of a round that lies on the data path of an endpoint now within the other
# check's margin, until no such endpoint holds a swapped cell.
proc vt_repair::undo_culprits {delay margin changed_name} {
  upvar $changed_name changed
  variable refresh
  set undone_here 0
  for {set pass 1} {$pass <= 5} {incr pass} {
    set culprits {}
    foreach {endpoint outputs} [endpoints $delay $margin 100000] {
      foreach pin $outputs {
        if {[dict exists $changed $pin]} {
          dict set culprits $pin [dict get $changed $pin]
        }
      }
    }
    if {[dict size $culprits] == 0} {
      break
    }
    dict for {pin old} $culprits {
      undo $pin $old
      dict unset changed $pin
      incr undone_here
    }
    uplevel #0 $refresh
  }
  return $undone_here
}

proc vt_repair::keep {changed} {
  variable swaps
  variable record
  dict for {pin old} $changed {
    set inst [$pin getInst]
    lappend record [list [$inst getName] $old [[$inst getMaster] getName]]
    incr swaps
  }
}

proc vt_repair::setup {setup_margin hold_margin {rounds 20}} {
  variable undone
  for {set round 1} {$round <= $rounds} {incr round} {
    set tried [dict create]
    set changed [dict create]
    foreach {endpoint outputs} [endpoints max $setup_margin 500] {
      foreach pin $outputs {
        if {[dict exists $tried $pin]} {
          continue
        }
        dict set tried $pin 1
        set old [step $pin faster]
        if {$old ne ""} {
          dict set changed $pin $old
        }
      }
    }
    if {[dict size $changed] == 0} {
      break
    }
    uplevel #0 $::vt_repair::refresh
    set back [undo_culprits min $hold_margin changed]
    incr undone $back
    keep $changed
    utl::info FLW 1030 [format "threshold-voltage swaps for setup, round %d: %d cells faster, %d undone for hold" \
      $round [dict size $changed] $back]
    if {[dict size $changed] == 0} {
      break
    }
  }
}

proc vt_repair::hold {setup_margin hold_margin {rounds 20}} {
  variable undone
  for {set round 1} {$round <= $rounds} {incr round} {
    set tried [dict create]
    set changed [dict create]
    foreach {endpoint outputs} [endpoints min $hold_margin 1000] {
      foreach pin $outputs {
        if {[dict exists $tried $pin]} {
          continue
        }
        dict set tried $pin 1
        set old [step $pin slower]
        if {$old ne ""} {
          dict set changed $pin $old
        }
      }
    }
    if {[dict size $changed] == 0} {
      break
    }
    uplevel #0 $::vt_repair::refresh
    set back [undo_culprits max $setup_margin changed]
    incr undone $back
    keep $changed
    utl::info FLW 1031 [format "threshold-voltage swaps for hold, round %d: %d cells slower, %d undone for setup" \
      $round [dict size $changed] $back]
    if {[dict size $changed] == 0} {
      break
    }
  }
}

# the output pin of the buffer that drives a register's clock pin, or "" where none with a flavour
proc vt_repair::clock_buffer {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {[regexp {^BUF} [$master getName]] && [flavour [$master getName]] ne ""} {
        return $iterm
      }
    }
  }
  return ""
}

# worst slack (ps) of setup at the slow corner or of hold at the fast one
proc vt_repair::worst {delay} {
  set corner [expr {$delay eq "max" ? "slow" : "fast"}]
  return [sta::time_sta_ui [[lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0] slack]]
}

# hold slack (ps) below the target at the fast corner, summed over the endpoints
proc vt_repair::hold_total {target} {
  set total 0.0
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $target \
      -group_path_count 100000 -endpoint_path_count 1] {
    set total [expr {$total + [sta::time_sta_ui [$path slack]] - $target}]
  }
  return $total
}

proc vt_repair::hold_leaves {setup_margin {target 0} {rounds 5}} {
  variable undone
  variable refresh
  set tried [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    # capturing and launching registers of the hold endpoints below the target, found first, since
    # a query frees the paths of the one before
    set pairs {}
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $target \
        -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
      set capture [get_cells -quiet -of_objects [get_property $path endpoint]]
      set launch [get_cells -quiet -of_objects [get_property $path startpoint]]
      if {[llength $capture] == 0} {
        continue
      }
      lappend pairs [list [sta::sta_to_db_inst $capture] \
        [expr {[llength $launch] ? [sta::sta_to_db_inst $launch] : "NULL"}]]
    }
    set kept 0
    foreach pair [lsort -unique $pairs] {
      lassign $pair capture launch
      set candidates [list [clock_buffer $capture] faster]
      if {$launch ne "NULL"} {
        lappend candidates [clock_buffer $launch] slower
      }
      foreach {iterm direction} $candidates {
        if {$iterm eq "" || [dict exists $tried $iterm]} {
          continue
        }
        dict set tried $iterm 1
        set hold [worst min]
        set setup [worst max]
        set total [hold_total $target]
        set old [step $iterm $direction]
        if {$old eq ""} {
          continue
        }
        uplevel #0 $refresh
        set new_hold [worst min]
        set new_setup [worst max]
        set new_total [hold_total $target]
        if {$new_total > $total && $new_hold >= $hold && $new_setup >= min($setup_margin, $setup)} {
          keep [dict create $iterm $old]
          incr kept
          utl::info FLW 1034 [format "clock buffer %s one flavour %s for hold: hold %.1f to %.1f ps (total %.1f to %.1f ps), setup %.1f to %.1f ps" \
            [[$iterm getInst] getName] $direction $hold $new_hold $total $new_total $setup $new_setup]
          break
        }
        undo $iterm $old
        uplevel #0 $refresh
        incr undone
      }
    }
    if {$kept == 0} {
      break
    }
  }
}
