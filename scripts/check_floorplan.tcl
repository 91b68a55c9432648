set failures 0
proc judge {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc trace_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match BUF* $master_name] || [string match HB* $master_name]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[trace_loads $output]
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

read_db $::env(CSE_ODB)
if {[info exists ::env(CSE_MUTATE)] && $::env(CSE_MUTATE) ne ""} {
  source $::env(CSE_MUTATE)
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# outline and utilization
set aspect [expr {double([$core dy]) / [$core dx]}]
judge outline_aspect [expr {$aspect >= 1.3 && $aspect <= 1.5}] "height to width [format %.2f $aspect], wanted 1.3 to 1.5"

set cell_area 0.0
set macro_area 0.0
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE" || [string match CORE_* [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
judge placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] instances without a place, such as [lindex $unplaced 0]"
judge utilization [expr {$utilization >= 40 && $utilization <= 65}] "[format %.1f $utilization]% of the core, wanted 40 to 65%"
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]

# macros: count, orientation, band and keep-out
set halo_x [expr {round($::env(CSE_HALO_X) * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($::env(CSE_HALO_Y) * [$block getDbUnitsPerMicron])}]
set macros {}
set wrong {}
set band_y {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set orient [$inst getOrient]
  if {![$inst isFixed]} {
    lappend wrong "$name not fixed"
  }
  if {[regexp {^u_save_mover[./].*u_slice([0-7])[./]u_macro$} $name -> slice]} {
    set want R0
    dict lappend band_y [expr {$slice / 2}] [[$inst getBBox] yMin]
  } elseif {[regexp {^u_restore_mover[./].*u_slice([0-7])[./]u_macro$} $name -> slice]} {
    set want MY
    dict lappend band_y [expr {$slice / 2}] [[$inst getBBox] yMin]
  } else {
    set want $orient
  }
  if {$orient ne $want} {
    lappend wrong "$name is $orient, wanted $want"
  }
}
judge macro_count [expr {[llength $macros] == 21}] "[llength $macros] macros, wanted 21"
judge macro_orientation [expr {[llength $wrong] == 0}] [join $wrong ", "]

set misplaced {}
set previous -1
foreach band {0 1 2 3} {
  if {![dict exists $band_y $band]} {
    lappend misplaced "band $band is empty"
    continue
  }
  set rows [lsort -unique [dict get $band_y $band]]
  if {[llength $rows] != 1 || [llength [dict get $band_y $band]] != 4} {
    lappend misplaced "band $band slices are not in one row of four"
  }
  if {[lindex $rows 0] <= $previous} {
    lappend misplaced "band $band lies south of band [expr {$band - 1}]"
  }
  set previous [lindex $rows 0]
}
judge macro_bands [expr {[llength $misplaced] == 0}] [join $misplaced ", "]

proc in_keepout {box} {
  upvar macros macros halo_x halo_x halo_y halo_y
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_x && [$box xMax] > [$keep xMin] - $halo_x &&
        [$box yMin] < [$keep yMax] + $halo_y && [$box yMax] > [$keep yMin] - $halo_y} {
      return [$macro getName]
    }
  }
  return ""
}

set intruders {}
foreach row [$block getRows] {
  set macro [in_keepout [$row getBBox]]
  if {$macro ne ""} {
    lappend intruders "row [$row getName] at $macro"
  }
}
judge macro_keepout_rows [expr {[llength $intruders] == 0}] "[llength $intruders] rows inside a keep-out, such as [lindex $intruders 0]"

# Global placement lets cells overlap the macros, which only legalization resolves, so cells are
# judged on a legalized database alone.
if {[info exists ::env(CSE_STAGE)] && $::env(CSE_STAGE) eq "global"} {
  puts "SKIP macro_keepout: cells are not legalized after global placement, only the rows are judged"
} else {
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set macro [in_keepout [$inst getBBox]]
    if {$macro ne ""} {
      lappend intruders "[$inst getName] at $macro"
    }
  }
  judge macro_keepout [expr {[llength $intruders] == 0}] "[llength $intruders] cells inside a keep-out, such as [lindex $intruders 0]"
}

# switch contexts in the band regions beside their movers
set west_face [$core xMax]
set east_face [$core xMin]
set control_base [$core yMax]
foreach macro $macros {
  set box [$macro getBBox]
  if {[[$macro getMaster] getName] eq "fakeregfile_128x64"} {
    set west_face [expr {min($west_face, [$box xMin])}]
    set east_face [expr {max($east_face, [$box xMax])}]
  } else {
    set control_base [expr {min($control_base, [$box yMin])}]
  }
}
set total {u_save_ctx 0.0 u_restore_ctx 0.0}
set inside $total
foreach inst [$block getInsts] {
  if {![regexp {^(u_save_ctx|u_restore_ctx)[./]} [$inst getName] -> context]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  dict set total $context [expr {[dict get $total $context] + $area}]
  if {$y < $control_base && ($context eq "u_save_ctx" ? $x < $west_face : $x > $east_face)} {
    dict set inside $context [expr {[dict get $inside $context] + $area}]
  }
}
set strays {}
foreach {context region} {u_save_ctx west u_restore_ctx east} {
  if {[dict get $total $context] == 0} {
    lappend strays "$context has no cells"
    continue
  }
  set share [expr {100 * [dict get $inside $context] / [dict get $total $context]}]
  puts [format "%s: %.1f%% of its cell area in the %s region" $context $share $region]
  if {$share < 90} {
    lappend strays [format "%s %.1f%% in the %s region" $context $share $region]
  }
}
judge context_regions [expr {[llength $strays] == 0}] "[join $strays {, }], wanted 90% at least"

# pins: edge, layer and band
set misplaced {}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    lappend misplaced "$name has no single pin shape"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    set edge inside
  }
  switch -glob $name {
    se_* { set want_edge west; set want_layers {M4 M6} }
    mf_* { set want_edge east; set want_layers {M4 M6} }
    scan_* { set want_edge south; set want_layers {M5} }
    default { set want_edge north; set want_layers {M5} }
  }
  if {$edge ne $want_edge || $layer ni $want_layers} {
    lappend misplaced "$name on $edge $layer"
    continue
  }
  if {[regexp {^(se_sv_data|se_rs_data|mf_wr_data|mf_rd_data)\[(\d+)\]$} $name -> bus bit]} {
    set band [expr {$bit / 128}]
    set rows [dict get $band_y $band]
    set low [lindex $rows 0]
    set high [expr {$low + [[[lindex $macros 0] getMaster] getHeight]}]
    foreach macro $macros {
      if {[[$macro getBBox] yMin] == $low} {
        set high [[$macro getBBox] yMax]
      }
    }
    set slack [expr {4 * $halo_y + round(3.0 * [$block getDbUnitsPerMicron])}]
    if {$y < $low - $slack || $y > $high + $slack} {
      lappend misplaced "$name at y [format %.2f [um $y]] away from band $band"
    }
  }
  if {$name eq "clk" && abs($x - $centre_x) > [$block getDbUnitsPerMicron] * 2} {
    lappend misplaced "clk [format %.2f [um [expr {$x - $centre_x}]]] um from the north centre"
  }
}
judge pins [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins misplaced, such as [lrange $misplaced 0 2]"

# routing layers
judge routing_layer_setting [expr {$::env(CSE_MAX_ROUTING_LAYER) eq "M7"}] "MAX_ROUTING_LAYER is $::env(CSE_MAX_ROUTING_LAYER), wanted M7"
set high_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set length [expr {max([$wire getDX], [$wire getDY])}]
        if {![$wire isVia] && $length > 2 * [$block getDbUnitsPerMicron] && [[$wire getTechLayer] getName] ni {M1 M2 M5 M8 M9}} {
          lappend high_wires "[$net getName] strap on [[$wire getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        lappend high_wires "[$net getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
}
judge routing_layers [expr {[llength $high_wires] == 0}] "[llength $high_wires] wires off their layers, such as [lrange $high_wires 0 2]"

# scan flops and chains
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] || [string match ASYNC_DFF* $master_name]} {
    lappend plain [$inst getName]
  } elseif {[string match SDFH* $master_name]} {
    lappend scan_flops $inst
  }
}
judge scan_replaced [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] \
  "[llength $plain] flops without scan, such as [lindex $plain 0]; [llength $scan_flops] scan flops"

set scan_enable [[$block findBTerm scan_en] getNet]
set enabled {}
foreach iterm [trace_loads $scan_enable] {
  if {[string match *dbITerm $iterm]} {
    lappend enabled [$iterm getInst]
  }
}
set unenabled 0
foreach flop $scan_flops {
  if {$flop ni $enabled} {
    incr unenabled
  }
}
judge scan_enable [expr {$unenabled == 0}] "$unenabled scan flops not on scan_en"

# a flop whose data comes from an input port through buffers only
proc port_fed {flop} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master_name] && ![string match HB* $master_name]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set chained 0
set broken {}
set port_ends {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while 1 {
    set next {}
    set reached_out 0
    foreach load [trace_loads $net] {
      if {[string match *dbBTerm $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set reached_out 1
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend next [$load getInst]
      }
    }
    if {[llength $next] == 0} {
      if {!$reached_out} {
        lappend broken "chain $chain stops after $length flops"
      } elseif {$last ne "" && [port_fed $last]} {
        lappend port_ends "chain $chain on [$last getName]"
      }
      break
    }
    if {[llength $next] > 1} {
      lappend broken "chain $chain forks after $length flops"
      break
    }
    incr length
    set last [lindex $next 0]
    set net [[$last findITerm QN] getNet]
    if {$length > [llength $scan_flops]} {
      lappend broken "chain $chain loops"
      break
    }
  }
  incr chained $length
}
judge scan_chains [expr {[llength $broken] == 0 && $chained == [llength $scan_flops]}] \
  "[join $broken {, }]; $chained of [llength $scan_flops] scan flops on chains"

# A chain that ends on a port register, or on a synchronizer's first stage, carries the port's
# timing into the scan output.
judge scan_chain_ends [expr {[llength $port_ends] == 0}] "chains end on port registers: [join $port_ends {, }]"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
