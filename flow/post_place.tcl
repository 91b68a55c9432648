# every placed cell on both supply nets
foreach net {VDD VSS} {
  check_power_grid -net $net
}

source [file join [file dirname [info script]] check_macros.tcl]
