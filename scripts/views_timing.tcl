set corner $::env(CSE_CORNER)
set views $::env(CSE_VIEWS)

# timing groups on output pins in the kit's Liberty
suppress_message STA 1212

# one corner only
# With both corners loaded, the fast model would take the slow clock-to-output delays.
foreach lib $::env(CSE_LIBS) {
  read_liberty $lib
}
read_db $::env(CSE_ODB)

# parasitics
if {$::env(CSE_PARASITICS) eq "estimated"} {
  source $::env(CSE_SET_RC)
  # clock wires on M5, as the flow estimates them
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  # The sign-off SPEF keeps the slashes of the flat layout in its names, and its divider says so.
  set spef $views/bernina_cse_$corner.spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

# constraints
# write_timing_model adds the driving cell of a clock port to every arc of the model, so the
# mode is read with set_driving_cell left out.
rename ::set_driving_cell ""
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(CSE_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
report_tns

# model
write_timing_model -library_name bernina_cse_$corner -cell_name bernina_cse $views/bernina_cse_$corner.lib
