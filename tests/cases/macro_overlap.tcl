# one save slice moved onto its neighbour in the floorplan
source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^u_save_mover[./].*u_slice0[./]u_macro$} [$inst getName]]} {
    set moved $inst
  }
  if {[regexp {^u_save_mover[./].*u_slice1[./]u_macro$} [$inst getName]]} {
    set neighbour $inst
  }
}
$moved setPlacementStatus PLACED
$moved setLocation {*}[$neighbour getLocation]
$moved setPlacementStatus FIRM
source $::env(CSE_ROOT)/flow/check_macros.tcl
