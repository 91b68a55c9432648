# setup slack at the two places where the late remap table will translate the unit field
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CSE_PATHS_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if {$stage eq "6_final"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} else {
  estimate_parasitics -placement
}

# With the identity translation, synthesis merges command_unit into command_raw_unit, which keeps
# the name. The remap ECO gives the merged register its translated name back.
set command_point command_raw_unit
if {[llength [get_pins -quiet "u_resume_arb/command_unit*/D"]] > 0} {
  set command_point command_unit
}
foreach point [list demand_unit $command_point] {
  set pins [get_pins -quiet "u_resume_arb/${point}*/D"]
  if {[llength $pins] == 0} {
    utl::error FLW 986 "no register of u_resume_arb/$point found"
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max -corner slow] 0]
  puts [format "%-14s %3d bits, worst setup slack at the slow corner %.1f ps, from %s" $point [llength $pins] \
    [sta::time_sta_ui [$path slack]] [get_full_name [get_property $path startpoint]]]
}
