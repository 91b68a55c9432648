# the globally placed database, which has no global route, taken as the start of a detailed route
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(CSE_ROOT)/flow/check_guides.tcl
