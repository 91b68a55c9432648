source [file join [file dirname [info script]] views_read.tcl]
set side $::env(CSE_SIDE)
set work $::env(CSE_WORK)
set tolerance 5.0

# ports with their clocks, a few of every edge and interface
set ports {
  clk se_sv_valid clk {se_sv_data[0]} clk {se_sv_data[511]} clk {se_sf_data[31]} clk se_rs_credit
  clk mf_rd_valid clk {mf_rd_data[300]} clk mf_wr_credit clk qs_gang_valid clk rst_n
  axi_clk s_axi_awvalid axi_clk {s_axi_wdata[7]} axi_clk axi_rst_n
  clk se_sv_credit clk {se_rs_data[0]} clk {se_rs_data[511]} clk {se_cmd_data[40]} clk mf_wr_valid
  clk {mf_wr_data[200]} clk {mf_rq_addr[47]} clk mf_rd_credit clk qs_gang_ready clk irq
  axi_clk s_axi_bvalid axi_clk {s_axi_rdata[31]}
}

# timing groups on output pins in the kit's Liberty
suppress_msg 1212

# design
if {$side eq "flat"} {
  foreach lib $::env(CSE_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(CSE_NETLIST)
  link_design bernina_cse
  read_parasitics $::env(CSE_SPEF)
  check_annotation "flat parasitics"
} else {
  # late model for setup, early model for hold
  read_liberty -max $::env(CSE_MODEL)
  read_liberty -min $::env(CSE_MODEL_EARLY)
  read_verilog $work/bernina_cse_model.v
  link_design bernina_cse_model
}
set_cmd_units -time ps -capacitance fF

# The same constraints on both sides, every delay from the clock pins. write_timing_model leaves
# the derates out of the model, so neither side is derated.
read_strictly "constraints" {
  create_clock -name clk -period 1176 [get_ports clk]
  create_clock -name axi_clk -period 2352 [get_ports axi_clk]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports scan_en]
  set_load 4 [all_outputs]
  foreach {clock port} $ports {
    if {[get_property [get_ports $port] direction] eq "input"} {
      set_input_delay -clock $clock 0 [get_ports $port]
    } else {
      set_output_delay -clock $clock 0 [get_ports $port]
    }
  }
}

# worst slack of each port, setup and hold
set slacks {}
foreach {clock port} $ports {
  set object [get_ports $port]
  set through [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths $through $object -path_delay $delay -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    dict set slacks "$check $port" $worst
  }
}

if {$side eq "flat"} {
  # The model is timed inside a wrapper that has the block's ports, taken from the netlist.
  set declarations {}
  set names {}
  set stream [open $::env(CSE_NETLIST)]
  while {[gets $stream line] >= 0 && ![regexp {^\s*wire\s} $line]} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    }
  }
  close $stream
  set connections {}
  foreach name $names {
    lappend connections ".$name\($name\)"
  }
  set stream [open $work/bernina_cse_model.v w]
  puts $stream "module bernina_cse_model ([join $names {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  bernina_cse block ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream

  set stream [open $work/flat_$::env(CSE_CORNER).tsv w]
  dict for {key slack} $slacks {
    if {$slack eq ""} {
      views_error "flat timing has no path for $key"
    }
    puts $stream "$key\t$slack"
  }
  close $stream
  exit
}

# model against flat timing
set stream [open $::env(CSE_REFERENCE)]
set failures 0
set compared 0
set worst_difference 0.0
while {[gets $stream line] >= 0} {
  lassign [split $line \t] key flat
  incr compared
  set model [dict get $slacks $key]
  if {$model eq ""} {
    puts "FAIL $key: flat $flat ps, no path in the model"
    incr failures
    continue
  }
  set difference [expr {$model - $flat}]
  set worst_difference [expr {max($worst_difference, abs($difference))}]
  set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
  puts [format "%s %s: flat %.1f ps, model %.1f ps, difference %+.1f ps" $verdict $key $flat $model $difference]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}
close $stream
if {$compared != [dict size $slacks]} {
  puts "FAIL model: $compared flat slacks for [dict size $slacks] of the model"
  exit 1
}
puts [format "largest difference %.1f ps, tolerance %.1f ps" $worst_difference $tolerance]
if {$failures > 0} {
  puts "FAIL model: $failures of [dict size $slacks] slacks outside the tolerance"
  exit 1
}
puts "PASS model: [dict size $slacks] slacks within the tolerance"
