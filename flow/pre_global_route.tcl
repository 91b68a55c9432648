# Over the datapath bands the macros block M2 to M4, so M6 carries every horizontal crossing
# (design review row DR-10). Its margin for the detailed router is lowered there to fit them.
set_global_routing_layer_adjustment M6 0.10

# With overflow left, the router drops the clock tree's double-spacing rule from one net at a time
# and starts all its iterations again, which did not end. The rule is taken off every net first.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 975 "non-default rule taken off $ndr_nets nets"

# The flow routes incrementally around its power recovery, which this flow leaves off, as it does the
# repair before it. With the overflow that this pass keeps, that call either stops (GRT-0116) or,
# given -allow_congestion, drops the routes that the later steps read. The pair is skipped, since
# nothing changes between them.
rename global_route cse_global_route
proc global_route {args} {
  if {"-start_incremental" in $args || "-end_incremental" in $args} {
    utl::info FLW 976 "incremental global route skipped: no cell changed"
    return
  }
  cse_global_route {*}$args
}
