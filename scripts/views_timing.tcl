source [file join [file dirname [info script]] views_read.tcl]
set corner $::env(CSE_CORNER)
set views $::env(CSE_VIEWS)

# timing groups on output pins in the kit's Liberty
suppress_msg 1212

# one corner only
# With both corners loaded, the fast model would take the slow clock-to-output delays.
foreach lib $::env(CSE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CSE_NETLIST)
link_design bernina_cse

read_parasitics $::env(CSE_SPEF)
check_annotation "$corner parasitics"

read_strictly "constraints $::env(CSE_SDC)" {
  source $::env(CSE_SDC)
}
set_cmd_units -time ps

# late model
set late $views/bernina_cse_$corner.lib
write_timing_model -library_name bernina_cse_$corner -cell_name bernina_cse $late

# clocked outputs of the late model
set stream [open $late]
set lines [split [read $stream] \n]
close $stream
set pin ""
set clock ""
set outputs {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set clock ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> clock]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    if {$type eq "rising_edge"} {
      dict set outputs $pin $clock 1
    } elseif {[string match *_edge $type]} {
      views_error "$pin: no early model for a $type arc"
    }
  }
}

# early arrival less late arrival at each clocked output
# write_timing_model takes each clock-to-output table from the late arrivals alone, and the kit's
# pin capacitance ranges put the early arrival about 20 ps below the late one at SS. The early
# model is the late one with every such table moved down by that difference.
dict for {pin clocks} $outputs {
  foreach clock [dict keys $clocks] {
    set_output_delay -clock $clock -add_delay 0 [get_ports $pin]
  }
}
set shifts {}
dict for {pin clocks} $outputs {
  foreach clock [dict keys $clocks] {
    set period [get_property [get_clocks $clock] period]
    foreach edge {rise fall} {
      set arrivals {}
      foreach delay {max min} {
        set path [lindex [find_timing_paths -rise_from [get_clocks $clock] -${edge}_to [get_ports $pin] \
                    -path_delay $delay] 0]
        if {$path eq ""} {
          views_error "$pin: no $delay path for a $edge from $clock"
        }
        set slack [get_property $path slack]
        lappend arrivals [expr {$delay eq "max" ? $period - $slack : $slack}]
      }
      lassign $arrivals late_arrival early_arrival
      set shift [expr {$early_arrival - $late_arrival}]
      if {$shift > 0.01} {
        views_error "$pin: early $edge arrival [format %.2f $early_arrival] ps above the late one"
      }
      dict set shifts $pin $clock $edge $shift
    }
  }
}

# early model
set early $views/bernina_cse_${corner}_early.lib
set stream [open $early w]
set pin ""
set clock ""
set table ""
set moved {}
foreach line $lines {
  if {[regexp {^library \(} $line]} {
    set line "library (bernina_cse_${corner}_early) \{"
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set clock ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> clock]} {
  } elseif {[regexp {^\s*(\w+)\([^)]*\) \{$} $line -> table]} {
  } elseif {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]
            && $table in {cell_rise cell_fall} && [dict exists $shifts $pin $clock]} {
    set shift [dict get $shifts $pin $clock [string range $table 5 end]]
    set numbers {}
    foreach value [split $values ,] {
      lappend numbers [format %.5f [expr {$value + $shift}]]
    }
    set line "$head[join $numbers ,]$tail"
    lappend moved $shift
  }
  puts $stream $line
}
close $stream
set arcs 0
dict for {pin clocks} $shifts {
  incr arcs [dict size $clocks]
}
if {[llength $moved] != 2 * $arcs} {
  views_error "early model: [llength $moved] tables moved for $arcs clock-to-output arcs"
}
puts [format "early model: %d tables of %d outputs moved by %.1f to %.1f ps" [llength $moved] \
        [llength [dict keys $shifts]] [tcl::mathfunc::min {*}$moved] [tcl::mathfunc::max {*}$moved]]
