# One line of slack and design-rule misses, returning the number of misses. A path found is freed
# by the next search, so its slack is read at once. The fanout count is left out, since it crashes
# where the libraries set no fanout limit.
proc timing_summary {step} {
  set setup [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0] slack]]
  set hold [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack] 0] slack]]
  set setup_misses [sta::endpoint_violation_count max]
  set hold_misses [sta::endpoint_violation_count min]
  set slew_misses [sta::max_slew_violation_count]
  set capacitance_misses [sta::max_capacitance_violation_count]
  utl::info FLW 977 [format "%s: setup %.1f ps at the slow corner (%d endpoints), hold %.1f ps at the fast\
    corner (%d endpoints), %d slew and %d capacitance misses" $step $setup $setup_misses $hold \
    $hold_misses $slew_misses $capacitance_misses]
  return [expr {$setup_misses + $hold_misses + $slew_misses + $capacitance_misses}]
}
