# Repair with the parasitics of the global routes. The flow's own repair here is left off
# (SKIP_INCREMENTAL_REPAIR), because it would repair hold without the HB delay cells that the
# clock tree step uses.
source [file join [file dirname [info script]] timing_summary.tcl]
timing_summary "global route"

# Margins of this repair. The sign-off of the routed databases of runs closure3 and closure4, on
# extracted parasitics, read setup 48 and 58 ps worse than this repair had left it (-2.1 to -50.4 ps,
# -1.3 to -59.7 ps), hold at FF 13 ps worse (+6.2 to -7.1 ps) and 311 and 288 pins over the slew
# limit (worst 436 ps, 36% over) where this repair had left none. The repair here therefore aims
# that far inside each limit. The clock tree step keeps the flow's margins.
set ::env(SETUP_SLACK_MARGIN) 50
set ::env(HOLD_SLACK_MARGIN) 25
set ::env(SLEW_MARGIN) 25
utl::info FLW 976 "margins at global route: setup $::env(SETUP_SLACK_MARGIN) ps, hold $::env(HOLD_SLACK_MARGIN) ps, slew $::env(SLEW_MARGIN)%"

# slew, capacitance and fanout
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# setup, then hold with the delay cells
estimate_parasitics -global_routing
repair_timing_helper -setup
set delay_cells [get_lib_cells HB*]
unset_dont_use $delay_cells
# In runs route_closure1 and closure2 the hold repair here fixed every endpoint but one and then
# went on at that one for hundreds of iterations, inserting a buffer each time without a change, and
# -max_iterations did not end it. Two passes and a cap on the inserted buffers bound it (in closure2
# the second pass ended at 662 buffers). The cap stops it with RSZ-0060, which is caught, and what it
# leaves is reported below and repaired again on the routed database.
# In run closure10 this repair reached its last worst and total slack (-15.2 and -30.7 ps, three scan
# inputs of save mover slot 75) by its iteration 300 with 153 buffers, then went on for 2,400 more
# iterations to the cap of 0.5% without a change, which was most of its time; the delay cells below
# mend those inputs. Its cap here is 0.2% of the instances, about twice what it used; the flow's
# CSE_HOLD_BUFFER_PERCENT (0.5) stays the cap of the hold repair on the routed database.
if {[catch {repair_timing_helper -hold -max_passes 2 -max_buffer_percent 0.2} message]} {
  utl::warn FLW 978 "hold repair stopped: $message"
}
set_dont_use $delay_cells

# slew, capacitance and fanout again, after the hold repair. In run closure7 the hold repair above
# left 43 slew misses at this stage's estimate (none before it), and sign-off read 59 at SS on the
# routed database: 41 were one scan enable net, on which a BUFx2 hold buffer drove 40 scan enable
# pins of the restore mover. This second pass resizes or buffers such drivers before the routes are
# made, on the global routes of the hold buffers; it keeps the margin above, and the summary after it
# shows what it did to hold.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
timing_summary "global route after hold repair"
repair_design_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_slew.rpt

# setup again after the second slew pass. In run closure9 that pass took setup from +28.0 to
# -51.9 ps: the register block's read of its status registers ran through a setup clone fed over
# 100 um. A setup repair on that database met the margin again in a trial.
estimate_parasitics -global_routing
timing_summary "global route after the second slew pass"
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_setup.rpt

# Slew again after the last setup repair. In run closure10 that repair added four clones to a net
# that a BUFx16f beside the register block's read decode drives to loads about 100 um away, which
# left 490.9 ps at SS (limit 320) and 18 misses in all. A third slew pass took them to 3, all at the
# far end of that net: at about 130 um it is under the wire length (173 um) at which repair_design
# places repeaters, and resizing its driver does not mend it. A net that still misses therefore gets
# a BUFx12f halfway between its driver and the loads more than 50 um from it, which drives those
# loads; in a trial on closure10's database that left no miss, and the setup repair after it is
# the stage's last.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_slew3.rpt
estimate_parasitics -global_routing
timing_summary "global route after the third slew pass"
set block [ord::get_db_block]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 1
set slew_report [sta::redirect_string_end]
set slew_nets {}
set slew_pins 0
foreach line [split $slew_report \n] {
  if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      utl::error FLW 988 "slew miss at $name, which is not an instance pin"
    }
    dict set slew_nets [[$iterm getNet] getName] 1
    incr slew_pins
  }
}
if {$slew_pins != [sta::max_slew_violation_count]} {
  utl::error FLW 988 "[sta::max_slew_violation_count] slew misses, $slew_pins read from the report"
}
global_route -start_incremental
set repeaters 0
foreach name [dict keys $slew_nets] {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 50000} {
      lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set x [expr {($driver_x + $sum_x / [llength $far]) / 2000.0}]
  set y [expr {($driver_y + $sum_y / [llength $far]) / 2000.0}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $far -location [list $x $y] \
    -buffer_name slew_repeater -net_name slew_repeater_net
  incr repeaters
}
utl::info FLW 989 "[dict size $slew_nets] nets over the slew limit after the third slew pass, $repeaters given a repeater"
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repeaters.rpt
estimate_parasitics -global_routing
timing_summary "global route after the repeaters"
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_setup3.rpt
check_placement -verbose

# A scan input that still misses hold gets a delay cell of its own. Behind a gated branch whose
# first net carries the split leaf buffers (design review row DR-25) the hold repair above added
# buffers elsewhere without changing such an endpoint: closure9 kept three scan inputs of save
# mover slot 75 at -15.3 ps after its buffer cap, and one HB2xp67 in front of each met hold in a
# trial. The step edits the database directly, and the repairs of the stage come before it: in run
# closure11, where it came before the third slew pass, that pass's repair_design stopped at once
# with EST-0104 (inconsistent parasitics state), while the estimate and timing after it, as below,
# ran in closure10.
estimate_parasitics -global_routing
global_route -start_incremental
set delay_master [[ord::get_db] findMaster HB2xp67_ASAP7_75t_R]
set scan_delays 0
foreach path [find_timing_paths -path_delay min -group_path_count 100 -slack_max 0] {
  set pin [get_property $path endpoint]
  if {![string match */SI [get_full_name $pin]]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set load_net [odb::dbNet_create [ord::get_db_block] "scan_hold_net_$scan_delays"]
  set cell [odb::dbInst_create [ord::get_db_block] $delay_master "scan_hold_$scan_delays"]
  [$cell findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $load_net
  [$cell findITerm Y] connect $load_net
  $cell setLocation {*}[[$iterm getInst] getLocation]
  $cell setPlacementStatus PLACED
  incr scan_delays
}
utl::info FLW 987 "$scan_delays scan inputs that missed hold given a delay cell"
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_scan.rpt
check_placement -verbose

# guides and estimate of the repaired routes, for the reports that read this stage
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
timing_summary "global route repaired"
