set mode $::env(CSE_MODE)
set views $::env(CSE_VIEWS)

# timing groups on output pins in the kit's Liberty
suppress_message STA 1212

# both corners, so that the reference pins of the port budgets hold at each
define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::env(CSE_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CSE_ODB)

# parasitics
if {$::env(CSE_PARASITICS) eq "estimated"} {
  source $::env(CSE_SET_RC)
  # clock wires on M5, as the flow estimates them
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  foreach corner {SS FF} {
    set spef $views/bernina_cse_$corner.spef
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
}

# constraints
set ::clock_tree_built 1
source $::env(CSE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/bernina_cse_$mode.sdc
