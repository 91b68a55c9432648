proc views_error {message} {
  puts "Error: views: $message"
  exit 1
}

# A view must not rest on a name that was dropped, so every warning while the parasitics or the
# constraints are read stops the session.
proc read_strictly {what script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    views_error "$what: $message"
  }
  set warnings [regexp -all -line {^(Warning|Error)} $text]
  if {$warnings > 0} {
    views_error "$what: $warnings warnings"
  }
}

# The netlist is flat, so a / is part of a name (u_save_mover/g_slot\[9\].r_reg and the clock
# tree's clkbuf_0_u_save_mover/g_slot\[9\].slot_clk alike). A SPEF with / as its divider would
# split those names, so only another divider is taken.
proc read_parasitics {spef args} {
  set stream [open $spef]
  set divider ""
  while {[gets $stream line] >= 0 && [string index $line 0] eq "*"} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $stream
  if {$divider eq "" || $divider eq "/"} {
    views_error "$spef: divider '$divider', which would split the netlist's names"
  }
  read_strictly "parasitics $spef" {
    read_spef {*}$args $spef
  }
}

# Every net that has a load must be annotated in full. The report also lists drivers without a
# net (the tree's clkload cells) or without a load (unused inputs), which no SPEF holds.
proc check_annotation {what} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]

  set section ""
  set missing {}
  set partial {}
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section whole
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set section partial
    } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
      } else {
        set net [get_nets -quiet $name]
      }
      if {$net eq "" || $net eq "NULL"} {
        continue
      }
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      if {$loads > 0} {
        lappend missing $name
      }
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
      lappend partial $name
    }
  }
  if {[llength $missing] > 0 || [llength $partial] > 0} {
    foreach name [lrange $missing 0 19] {
      puts "no parasitics: $name"
    }
    foreach name [lrange $partial 0 19] {
      puts "annotated in part: $name"
    }
    views_error "$what: [llength $missing] loaded nets without parasitics, [llength $partial] annotated in part"
  }
  puts "$what: every loaded net annotated"
}
