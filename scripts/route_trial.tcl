# global route of a placed database without the clock tree, to judge a floorplan's routability
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CSE_TRIAL_STAGE)
load_design $stage.odb $stage.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl

pin_access
global_route -congestion_iterations 15 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_trial.rpt
write_db $::env(RESULTS_DIR)/5_0_trial.odb
