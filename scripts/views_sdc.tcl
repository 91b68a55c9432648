source [file join [file dirname [info script]] views_read.tcl]
set mode $::env(CSE_MODE)
set views $::env(CSE_VIEWS)

# timing groups on output pins in the kit's Liberty
suppress_msg 1212

# both corners, so that the reference pins of the port budgets hold at each
define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::env(CSE_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $views/bernina_cse.v
link_design bernina_cse

foreach corner {SS FF} {
  read_parasitics $views/bernina_cse_$corner.spef -corner $corner
}
check_annotation "parasitics"

# constraints
set ::clock_tree_built 1
read_strictly "constraints $::env(CSE_SDC)" {
  source $::env(CSE_SDC)
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/bernina_cse_$mode.sdc
