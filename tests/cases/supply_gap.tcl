# the vias that join one save slice to the VDD straps removed from the floorplan
source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^u_save_mover[./].*u_slice0[./]u_macro$} [$inst getName]]} {
    set macro_inst $inst
    set macro [$inst getBBox]
  }
}
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box xMin] >= [$macro xMin] && [$box xMax] <= [$macro xMax] &&
        [$box yMin] >= [$macro yMin] && [$box yMax] <= [$macro yMax]} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
utl::info FLW 950 "$removed vias removed over [$macro_inst getName]"
source $::env(CSE_ROOT)/flow/check_grid.tcl
