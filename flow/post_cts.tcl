source [file join [file dirname [info script]] clock_spread.tcl]
source [file join [file dirname [info script]] sram_clocks.tcl]

# clock gates free again for the legalizer
foreach gate [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]]} {
    $gate setPlacementStatus PLACED
  }
}

source [file join [file dirname [info script]] scan_restitch.tcl]

# Port budgets count from the mean arrival of the built tree, so the constraints are read again
# before timing repair, which the clock tree step itself skips.
set ::clock_tree_built 1
read_sdc $::env(CSE_SDC)

source [file join [file dirname [info script]] axi_clock_balance.tcl]

# the AXI port budgets follow the delayed axi_clk tree
read_sdc $::env(CSE_SDC)

estimate_parasitics -placement
repair_timing_helper -setup

# The platform bars the HB delay cells with its *xp* pattern. Hold repair is given them, since they
# give several buffers' delay for the area and routing of one.
set delay_cells [get_lib_cells HB*]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells

detailed_placement
check_placement -verbose
