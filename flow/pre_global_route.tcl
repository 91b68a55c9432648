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

# incremental routes end with the overflow that the main route keeps
if {$::env(CSE_ALLOW_OVERFLOW)} {
  rename global_route cse_global_route
  proc global_route {args} {
    if {"-end_incremental" in $args} {
      lappend args -allow_congestion
    }
    cse_global_route {*}$args
  }
}
