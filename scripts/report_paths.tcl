# setup slack by class of path, with placement parasitics, or global routing ones after that step
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CSE_PATHS_STAGE)
load_design $stage.odb $stage.sdc
if {$stage eq "5_1_grt"} {
  read_guides $::env(RESULTS_DIR)/route.guide
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set macros [get_cells -hierarchical -filter "ref_name =~ fake*" *]
group_path -name macro_read -from $macros
group_path -name macro_write -to $macros
group_path -name input -from [all_inputs]
group_path -name output -to [all_outputs]

puts [format "%-12s %-6s %10s %12s %9s" class corner "WNS (ps)" "TNS (ps)" failing]
foreach group {macro_read macro_write input output clk axi_clk} {
  foreach corner {slow fast} {
    set ends [find_timing_paths -path_group $group -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 1e30]
    set worst ""
    set total 0.0
    set failing 0
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq ""} {
      set worst -
    } else {
      set worst [format %.1f $worst]
    }
    puts [format "%-12s %-6s %10s %12.1f %9d" $group $corner $worst $total $failing]
  }
}
report_worst_slack -max
report_worst_slack -min

# clock tree, once built
if {$stage ne "3_place"} {
  report_clock_skew -setup
  report_clock_skew -hold
  report_clock_latency
}
