# Detailed routing of the late remap ECO, in a session of its own on the database that eco/eco.tcl
# wrote (6_0_eco_grt.odb of the eco variant, with the global routes of every net), then the
# threshold-voltage swaps of the repair after routing, and fill. The result is the fill stage of the
# eco variant, for the flow's final report and GDS steps.
#
# Every signal net's wires are removed and the design is routed again from its global routes, as in
# the rounds of the repair after routing (flow/route_repair.tcl). The router run on the kept wires
# of the unchanged nets grew to 63 GB within its first iteration in run closure7, since that
# iteration works over the whole die with the kept wires loaded; from the global routes alone it
# needed 47.7 GB in run closure8. It also stopped with DRT-1231 on untouched flop pins in run
# closure3. The cells stay where eco/eco.tcl placed them, and the global routes of the unchanged
# nets are those of the frozen design.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_grt.odb 6_0_eco_grt.sdc
source [file join $::env(CSE_ROOT) flow timing_summary.tcl]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

source [file join $::env(CSE_ROOT) flow check_guides.tcl]
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 1041 "wires of $cleared signal nets removed; every signal net has a global route"

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)]
if {$::env(CSE_ALLOW_OVERFLOW)} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 1042 "the ECO has unrouted nets after detailed routing"
}
write_db $::env(RESULTS_DIR)/6_0_eco_route.odb

# The repair after routing of the frozen design (flow/route_repair.tcl) follows: the routed design
# is extracted, and threshold-voltage swaps, which move no cell and change no wire, aim at
# CSE_VT_SETUP_MARGIN and CSE_VT_HOLD_MARGIN ps inside the limits, with the extraction read again
# after each set of swaps.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco_route.spef
file delete $::env(DESIGN_NAME).totCap
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_route.spef
}
timing_summary "ECO routed"
source [file join $::env(CSE_ROOT) flow vt_repair.tcl]
set vt_repair::refresh [list apply {{spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}} $::env(RESULTS_DIR)/6_0_eco_route.spef]
utl::info FLW 1032 "threshold-voltage swaps aim at $::env(CSE_VT_SETUP_MARGIN) ps of setup and $::env(CSE_VT_HOLD_MARGIN) ps of hold"
vt_repair::setup $::env(CSE_VT_SETUP_MARGIN) $::env(CSE_VT_HOLD_MARGIN)
vt_repair::hold $::env(CSE_VT_SETUP_MARGIN) $::env(CSE_VT_HOLD_MARGIN)
vt_repair::hold_leaves $::env(CSE_VT_SETUP_MARGIN)
set channel [open $::env(REPORTS_DIR)/vt_repair.rpt w]
puts $channel "# threshold-voltage swaps of the ECO after routing: instance, old master, new master"
foreach swap $vt_repair::record {
  puts $channel [join $swap " "]
}
close $channel
utl::info FLW 1033 [format "%d threshold-voltage swaps kept, %d undone" $vt_repair::swaps $vt_repair::undone]
timing_summary "ECO threshold-voltage swaps"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
