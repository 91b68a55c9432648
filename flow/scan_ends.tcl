# A chain must not end on a flop whose data comes straight from an input port, the first stage
# of any synchronizer, because the scan output would then carry the port's timing.
proc port_register {flop} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master_name] && ![string match HB* $master_name]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# the last flop that no port feeds moves to the end of the chain
proc end_on_internal_flop {order} {
  set index [expr {[llength $order] - 1}]
  while {$index > 0 && [port_register [lindex $order $index]]} {
    incr index -1
  }
  return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}
