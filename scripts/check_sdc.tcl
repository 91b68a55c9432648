source [file join [file dirname [info script]] views_read.tcl]

# timing groups on output pins in the kit's Liberty
suppress_msg 1212

foreach lib $::env(CSE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CSE_NETLIST)
link_design bernina_cse
read_parasitics $::env(CSE_SPEF)

# the written constraints, on the netlist that the die reads
read_strictly "constraints $::env(CSE_SDC)" {
  read_sdc $::env(CSE_SDC)
}
# In shift mode OpenSTA passes no rising edge through an ICG cell whose SE is held at 1, so the
# registers behind the clock gates have no clock there and their endpoints are not counted.
set checks {-no_clock -loops -generated_clocks}
if {$::env(CSE_MODE) eq "func"} {
  lappend checks -unconstrained_endpoints
}
read_strictly "constraint checks" {
  check_setup {*}$checks
}
report_worst_slack -max
report_worst_slack -min
