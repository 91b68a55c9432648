# The cells are not placed yet, so only the grid and the macros are checked here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
