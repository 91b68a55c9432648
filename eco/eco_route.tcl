# Detailed routing of the late remap ECO, in a session of its own on the database that eco/eco.tcl
# wrote (6_0_eco_grt.odb of the eco variant, with the global routes of every net), then fill. The
# result is the fill stage of the eco variant, for the flow's final report and GDS steps.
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
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set unrouted 0
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    incr unrouted
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
if {$unrouted > 0} {
  utl::error FLW 1040 "$unrouted signal nets have no global route"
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

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
