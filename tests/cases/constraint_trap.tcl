# reads the constraints named by CSE_SDC through the flow's own constraint check
source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc
source $::env(CSE_ROOT)/flow/check_constraints.tcl
