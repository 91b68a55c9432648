# The constraints are read again here with every warning raised as an error, so that a pattern
# which matches nothing stops the flow instead of dropping a constraint.
rename ::sta::sta_warn ::sta::sta_warn_logged
proc ::sta::sta_warn {id message} {
  ::sta::sta_warn_logged $id $message
  error "constraint warning STA-$id"
}
set failed [catch {read_sdc $::env(CSE_SDC)} message]
rename ::sta::sta_warn {}
rename ::sta::sta_warn_logged ::sta::sta_warn
if {$failed} {
  utl::error FLW 930 "$::env(CSE_SDC): $message"
}

# every endpoint constrained, every register clocked
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
  -no_input_delay -no_output_delay -loops -generated_clocks]
if {!$clean} {
  utl::error FLW 931 "check_setup found constraint problems"
}

# check_setup passes an output that has no delay at all, so every port is looked up in the
# constraints as the tool writes them
set written $::env(OBJECTS_DIR)/constraint_ports.sdc
write_sdc -no_timestamp $written
set stream [open $written]
set delayed {}
foreach line [split [read $stream] "\n"] {
  if {[regexp {^set_(input|output)_delay .*\[get_ports \{(.+)\}\]$} $line -> direction port]} {
    dict set delayed $port 1
  }
}
close $stream
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set missing {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name ni $clock_ports && ![dict exists $delayed $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  utl::error FLW 932 "ports without a delay: $missing"
}
