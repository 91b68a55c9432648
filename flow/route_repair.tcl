# Repair of the routed database: threshold-voltage swaps, which change no wire, then any rounds of
# repair that add cells and route the design again. The result is written as the fill stage of its
# own variant, so that the flow's final report and GDS steps run on it as usual.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] timing_summary.tcl]
set start $::env(CSE_REPAIR_START)
read_db $start/6_final.odb
read_sdc $start/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Only the extracted parasitics are read. With a placement estimate under them, as this stage first
# had, repair_design stops with EST-0104 (run closure2).
foreach corner {slow fast} {
  read_spef -corner $corner $start/6_final.spef
}
timing_summary "routed database"

# Threshold-voltage swaps first, which move no cell and change no wire (flow/vt_repair.tcl), aimed
# at margins inside the limits since sign-off extracts the wires itself. Each set of swaps is
# followed by reading the extracted parasitics again, which a swap takes off the cell's nets.
source [file join [file dirname [info script]] vt_repair.tcl]
set vt_repair::refresh [list apply {{spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}} $start/6_final.spef]
set vt_setup_margin $::env(CSE_VT_SETUP_MARGIN)
set vt_hold_margin $::env(CSE_VT_HOLD_MARGIN)
utl::info FLW 1032 "threshold-voltage swaps aim at $vt_setup_margin ps of setup and $vt_hold_margin ps of hold"
vt_repair::setup $vt_setup_margin $vt_hold_margin
vt_repair::hold $vt_setup_margin $vt_hold_margin
# In run closure8 the data path swaps left one hold endpoint at -0.9 ps whose data path cells were
# all of the slowest flavour, behind a gated leaf whose input net had 295 ps of slew at FF.
vt_repair::hold_leaves $vt_setup_margin
set channel [open $::env(REPORTS_DIR)/vt_repair.rpt w]
puts $channel "# threshold-voltage swaps of the repair after routing: instance, old master, new master"
foreach swap $vt_repair::record {
  puts $channel [join $swap " "]
}
close $channel
set slvt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set flavour [vt_repair::flavour [[$inst getMaster] getName]]
  if {$flavour ne ""} {
    incr cells
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
}
utl::info FLW 1033 [format "%d threshold-voltage swaps kept, %d undone; SLVT %d of %d standard cells (%.1f%%)" \
  $vt_repair::swaps $vt_repair::undone $slvt $cells [expr {100.0 * $slvt / $cells}]]
timing_summary "threshold-voltage swaps"

# master and nets of every cell, to find what a round changes
proc cell_connections {} {
  set connections {}
  foreach inst [[ord::get_db_block] getInsts] {
    set record [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend record [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set connections [$inst getName] $record
  }
  return $connections
}

# nets named in a router message, by name or by an instance pin on them
proc nets_in_message {message} {
  set block [ord::get_db_block]
  set nets {}
  foreach word [split $message] {
    set word [string trim $word "()\{\}.,:;'\""]
    set net [$block findNet $word]
    if {$net eq "NULL" && [string first / $word] > 0} {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return [lsort -unique $nets]
}

# The router's error names only its message id (DRT-1231), and the pins without an access point
# stand in the log lines before it.
proc pins_without_access {} {
  set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  if {![file exists $log]} {
    return {}
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  set pins {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

set block [ord::get_db_block]
set rounds $::env(CSE_REPAIR_ROUNDS)
if {$rounds > 0} {
  remove_fillers
}

# the global router's layer margins and clock rules of the main flow
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set delay_cells [get_lib_cells HB*]
define_process_corner -ext_model_index 0 X

# Rounds of repair with new cells and new wires (CSE_REPAIR_ROUNDS, REPAIR_ROUNDS in the Makefile).
# The router's estimate misses its own detours, so a later round repairs what the extraction of
# the previous round's wires shows. Each round routes the whole design again from its first
# iteration, which takes as long as the flow's detailed routing, so the Makefile gives none unless
# asked, and the repair is then the threshold-voltage swaps above.
for {set round 1} {$round <= $rounds} {incr round} {
  set before [cell_connections]
  global_route -start_incremental

  # The slew repair works on the extracted parasitics, with the margin of the repair at global
  # routing: in run closure12 one scan enable net of 82 loads, under the limit by that stage's
  # estimate, stood at 372 ps at SS once routed (limit 320 ps), 117 ps of it in the wire.
  repair_design -verbose -slew_margin 25
  repair_timing_helper -setup
  unset_dont_use $delay_cells
  if {[catch {repair_timing_helper -hold -max_passes 2 -max_buffer_percent $::env(CSE_HOLD_BUFFER_PERCENT)} message]} {
    utl::warn FLW 994 "hold repair stopped: $message"
  }

  # Hold repair can leave a few endpoints (RSZ-0064). Each gets a delay cell ahead of it, where its
  # setup slack leaves room for one at the slow corner. The paths are read out first, because the
  # next timing query frees them.
  set leftover {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    lappend leftover [get_full_name [get_property $path endpoint]] [sta::time_sta_ui [$path slack]]
  }
  set hold_delay_cell HB1xp67_ASAP7_75t_R
  set setup_room 80.0
  foreach {name hold_slack} $leftover {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports $name]
    }
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack < $setup_room} {
      utl::warn FLW 991 [format "%s: hold %.1f ps left, setup slack %.1f ps has no room for a delay cell" \
        $name $hold_slack $setup_slack]
      continue
    }
    insert_buffer -buffer_cell $hold_delay_cell -load_pins $pin -buffer_name hold_delay -net_name hold_delay
  }
  set_dont_use $delay_cells

  # new and resized cells are legalized around the others, which stay where they are
  set after [cell_connections]
  set moved {}
  set nets {}
  dict for {name record} $after {
    if {![dict exists $before $name]} {
      dict set moved $name 1
      lappend nets {*}[lrange $record 1 end]
    } elseif {[dict get $before $name] ne $record} {
      set old [dict get $before $name]
      if {[lindex $old 0] ne [lindex $record 0]} {
        dict set moved $name 1
      }
      lappend nets {*}[lrange $old 1 end] {*}[lrange $record 1 end]
    }
  }
  dict for {name record} $before {
    if {![dict exists $after $name]} {
      lappend nets {*}[lrange $record 1 end]
    }
  }
  # the flow's legalization padding, which this session does not inherit, keeps pin access free
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $moved [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Pin swaps and removed buffers change connections without a new cell, so every net on a changed
  # pin is routed again, not only those of moved cells.
  set changed_nets {}
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$name ne "" && $net ne "NULL" && ![$net isSpecial]} {
      lappend changed_nets $net
    }
  }
  utl::info FLW 990 "round $round: [dict size $moved] cells added or resized, [llength $changed_nets] nets routed again"
  destroy_wires $changed_nets
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt

  # Every signal net's wires are removed, and the router works from the global routes: the flow's
  # for the unchanged nets and the incremental route's for the changed ones. Run on the kept wires of
  # the other nets, it stopped with DRT-1231 on flop pins whose neighbours had not moved in run
  # closure3, and grew to 63 GB in its first iteration in run closure7. A global route of the whole
  # design here, as in run closure12, assigns layers anew and undoes routes that the flow's repairs
  # were made on: a 51 um net of seven pins took 59.8 fF on M2 and M3 against 26.9 fF on M2 to M7,
  # and that round's routed database missed setup by 325 ps.
  source [file join [file dirname [info script]] check_guides.tcl]
  set signal_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      lappend signal_nets $net
    }
  }
  destroy_wires $signal_nets
  utl::info FLW 996 "round $round: wires of [llength $signal_nets] signal nets removed; every signal net has a global route"

  # checkpoint ahead of the router, which takes most of the stage's time and memory
  write_db $::env(RESULTS_DIR)/6_0_route_repair_grt.odb

  # Should the router still stop on a pin without an access point (DRT-1231), that net's wires are
  # removed and it runs again, up to six times.
  set route_args [list -output_drc $::env(REPORTS_DIR)/route_repair_drc.rpt -verbose 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
  set attempts 1
  while {[catch {detailed_route {*}$route_args} message]} {
    set stuck [nets_in_message "$message [pins_without_access]"]
    if {$attempts == 6 || [llength $stuck] == 0} {
      utl::error FLW 992 "detailed routing in round $round stopped: $message"
    }
    utl::warn FLW 993 "detailed routing stopped ($message), wires of [llength $stuck] nets removed"
    destroy_wires $stuck
    incr attempts
  }

  if {$round == $rounds} {
    break
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_0_route_repair.spef
  file delete $::env(DESIGN_NAME).totCap
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_route_repair.spef
  }
  if {[timing_summary "round $round, extracted"] == 0} {
    break
  }
}

if {$rounds > 0} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
