# Timing ECO on the routed database, with the parasitics extracted from its own wires. Only new and
# resized cells move, only their nets are routed again, and the result is written as the fill stage
# of the ECO variant, from which the flow's final report and GDS steps run as usual.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set start $::env(CSE_ECO_START)
read_db $start/6_final.odb
read_sdc $start/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
foreach corner {slow fast} {
  read_spef -corner $corner $start/6_final.spef
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# cells of the routed design, to find what the repair adds or resizes
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

repair_design
repair_timing_helper -setup
set delay_cells [get_lib_cells HB*]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells

# unchanged cells stay where they are
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
utl::info FLW 990 "[llength $changed] cells added or resized by the ECO"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# wires of every net on a changed cell are routed again
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
# The routed design keeps the overflow of its global route, so the incremental route is allowed to
# end with it too, and the router runs as many iterations as the flow's detailed routing step.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
# checkpoint ahead of the router, which takes most of the stage's time and memory
write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
