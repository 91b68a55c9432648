# Chains are stitched again on the built tree, leaf by leaf. A hop between flops of one leaf net
# sees no skew, while each hop between two branches of the tree takes hold buffers for their skew.
set block [ord::get_db_block]

proc is_buffer {inst} {
  set master_name [[$inst getMaster] getName]
  return [expr {[string match BUF* $master_name] || [string match HB* $master_name]}]
}

proc chain_start {net} {
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[is_buffer $inst]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      utl::error FLW 950 "no scan flop behind [$net getName]"
    }
    set net $next
  }
}

# the input pin that takes the chain's last flop, at the scan output's buffer
proc chain_end {bterm} {
  set net [$bterm getNet]
  set end $bterm
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 951 "[$net getName] has no driver at the end of a chain"
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $end
    }
    set end [$inst findITerm A]
    set net [$end getNet]
  }
}

source [file join [file dirname [info script]] scan_ends.tcl]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_hops {order} {
  set hops 0
  foreach first [lrange $order 0 end-1] second [lrange $order 1 end] {
    if {[[$first findITerm CLK] getNet] ne [[$second findITerm CLK] getNet]} {
      incr hops
    }
  }
  return $hops
}

# old chains and their ends
set chain_starts {}
set chain_ends {}
for {set chain 0} {$chain < 16} {incr chain} {
  set start [chain_start [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set end [chain_end [$block findBTerm "scan_out\[$chain\]"]]
  lappend chain_starts $start
  lappend chain_ends $end
}

set domains {}
foreach clock {clk axi_clk} {
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend domains $clock $inst
    }
  }
}

# flops by leaf net, and each leaf at the mean of its flops
proc leaves_of {flops} {
  set members {}
  foreach flop $flops {
    dict lappend members [[$flop findITerm CLK] getNet] $flop
  }
  set leaves {}
  dict for {net group} $members {
    set x 0.0
    set y 0.0
    foreach flop $group {
      lassign [center $flop] flop_x flop_y
      set x [expr {$x + $flop_x}]
      set y [expr {$y + $flop_y}]
    }
    set count [llength $group]
    lappend leaves [list [expr {$x / $count}] [expr {$y / $count}] $group]
  }
  return $leaves
}

# Leaves are cut into stripes of equal flop count from west to east, and within a stripe into a
# west half, run north, and an east half, run south.
proc split_leaves {leaves parts} {
  set total 0
  foreach leaf $leaves {
    incr total [llength [lindex $leaf 2]]
  }
  set result [lrepeat $parts {}]
  set passed 0
  foreach leaf $leaves {
    set size [llength [lindex $leaf 2]]
    set part [expr {min($parts - 1, int(($passed + $size / 2.0) * $parts / $total))}]
    lset result $part [concat [lindex $result $part] [list $leaf]]
    incr passed $size
  }
  return $result
}

proc flops_by_y {leaf direction} {
  set ranked {}
  foreach flop [lindex $leaf 2] {
    lappend ranked [list [lindex [center $flop] 1] $flop]
  }
  set order {}
  foreach entry [lsort -real $direction -index 0 $ranked] {
    lappend order [lindex $entry 1]
  }
  return $order
}

proc stripe_order {leaves} {
  lassign [split_leaves [lsort -real -index 0 $leaves] 2] west east
  set order {}
  foreach leaf [lsort -real -increasing -index 1 $west] {
    lappend order {*}[flops_by_y $leaf -increasing]
  }
  foreach leaf [lsort -real -decreasing -index 1 $east] {
    lappend order {*}[flops_by_y $leaf -decreasing]
  }
  return $order
}

set chains {}
foreach stripe [split_leaves [lsort -real -index 0 [leaves_of [dict get $domains clk]]] 15] {
  lappend chains [stripe_order $stripe]
}
lappend chains [stripe_order [leaves_of [dict get $domains axi_clk]]]

# scan inputs off their old nets
proc scan_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set old_hops 0
set old_nets {}
foreach flop [concat [dict get $domains clk] [dict get $domains axi_clk]] {
  set scan_input [$flop findITerm SI]
  set net [$scan_input getNet]
  if {$net eq "NULL"} {
    continue
  }
  dict set old_nets [$net getName] 1
  set source [scan_source $net]
  if {$source ne "" && [string match SDFH* [[$source getMaster] getName]] &&
      [[$source findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
    incr old_hops
  }
  $scan_input disconnect
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set new_hops 0
set chain 0
foreach order $chains start $chain_starts end $chain_ends {
  set order [end_on_internal_flop $order]
  set net $start
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
    puts $report "$chain [$flop getName]"
  }
  if {[string match *dbBTerm $end]} {
    $end connect $net
  } else {
    $end disconnect
    $end connect $net
  }
  incr new_hops [leaf_hops $order]
  incr chain
}
close $report

# buffers and nets that served only the old order
set removed 0
foreach name [dict keys $old_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set net $input
    } else {
      if {[string match *_scan [$net getName]]} {
        odb::dbNet_destroy $net
      }
      break
    }
  }
}
utl::info FLW 952 "16 chains stitched again in leaf order: $old_hops hops between leaves before, $new_hops after, $removed buffers removed"
