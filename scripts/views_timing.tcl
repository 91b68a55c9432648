source [file join [file dirname [info script]] views_read.tcl]
set corner $::env(CSE_CORNER)
set views $::env(CSE_VIEWS)

# timing groups on output pins in the kit's Liberty
suppress_msg 1212

# one corner only
# With both corners loaded, the fast model would take the slow clock-to-output delays.
foreach lib $::env(CSE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CSE_NETLIST)
link_design bernina_cse

read_parasitics $::env(CSE_SPEF)
check_annotation "$corner parasitics"

# constraints
# write_timing_model adds the driving cell of a clock port to every arc of the model, so the
# mode is read with set_driving_cell left out.
rename ::set_driving_cell ""
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
read_strictly "constraints $::env(CSE_SDC)" {
  source $::env(CSE_SDC)
}
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
report_tns

# model
write_timing_model -library_name bernina_cse_$corner -cell_name bernina_cse $views/bernina_cse_$corner.lib
