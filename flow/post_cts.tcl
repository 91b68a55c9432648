source [file join [file dirname [info script]] sram_clocks.tcl]

# Port budgets count from the mean arrival of the built tree, so the constraints are read again
# before timing repair, which the clock tree step itself skips.
set ::clock_tree_built 1
read_sdc $::env(CSE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
