# clock insertion delay and skew at all registers, at the port registers and at the crossing registers
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CSE_CLOCK_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if {[file exists $::env(RESULTS_DIR)/6_final.spef] && $stage eq "6_final"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set source_latency {clk 0.0 axi_clk 0.0}

# register clock pins reached by each clock
set registers {}
foreach clock {clk axi_clk} {
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[file tail $name] eq "CLK"} {
      dict set registers [file dirname $name] $clock
    }
  }
}

proc endpoints {paths side} {
  set cells {}
  foreach path $paths {
    set pin [get_full_name [get_property $path $side]]
    if {[string first / $pin] < 0} {
      continue
    }
    dict set cells [file dirname $pin] 1
  }
  return [dict keys $cells]
}

# data ports only: clocks, resets and the scan enable reach nearly every register
set data_inputs {}
foreach port [all_inputs] {
  if {![string match *clk [get_name $port]] && [get_name $port] ni {rst_n axi_rst_n scan_en}} {
    lappend data_inputs $port
  }
}
set port_registers [concat \
  [endpoints [find_timing_paths -from $data_inputs -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint] endpoint] \
  [endpoints [find_timing_paths -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint] startpoint]]
set crossing_registers [concat \
  [endpoints [find_timing_paths -from [get_clocks axi_clk] -to [get_clocks clk] -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] startpoint] \
  [endpoints [find_timing_paths -from [get_clocks axi_clk] -to [get_clocks clk] -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] endpoint] \
  [endpoints [find_timing_paths -from [get_clocks clk] -to [get_clocks axi_clk] -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] startpoint] \
  [endpoints [find_timing_paths -from [get_clocks clk] -to [get_clocks axi_clk] -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] endpoint]]

proc summary {name cells} {
  global registers source_latency
  foreach cell [lsort -unique $cells] {
    if {![dict exists $registers $cell]} {
      continue
    }
    set clock [dict get $registers $cell]
    set pin [get_pins $cell/CLK]
    set source [dict get $source_latency $clock]
    dict lappend late $clock [expr {[get_property $pin arrival_max_rise] - $source}]
    dict lappend early $clock [expr {[get_property $pin arrival_min_rise] + $source}]
  }
  foreach clock {clk axi_clk} {
    if {![info exists late] || ![dict exists $late $clock]} {
      puts [format "%-10s %-8s %9d" $name $clock 0]
      continue
    }
    set slow [dict get $late $clock]
    set fast [dict get $early $clock]
    set slow_min [tcl::mathfunc::min {*}$slow]
    set slow_max [tcl::mathfunc::max {*}$slow]
    set fast_min [tcl::mathfunc::min {*}$fast]
    set fast_max [tcl::mathfunc::max {*}$fast]
    set slow_mean [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}]
    set fast_mean [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}]
    set slow_offset [expr {max($slow_max - $slow_mean, $slow_mean - $slow_min)}]
    set fast_offset [expr {max($fast_max - $fast_mean, $fast_mean - $fast_min)}]
    puts [format "%-10s %-8s %9d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $name $clock [llength $slow] \
      $slow_min $slow_mean $slow_max [expr {$slow_max - $slow_min}] $slow_offset \
      $fast_mean [expr {$fast_max - $fast_min}] $fast_offset]
  }
}

puts "Clock insertion delay from the clock pin to the register clock pins, in ps, with $parasitics,"
puts "late at the slow corner and early at the fast corner. Skew is the spread of insertion delay,"
puts "offset the largest distance of one register from the mean, which the port skew bound of 5% of"
puts "the period (58.8 ps for clk) limits at the port registers."
puts [format "%-10s %-8s %9s %9s %9s %9s %9s %9s %9s %9s %9s" registers clock count "slow min" "slow mean" \
  "slow max" "slow skew" "slow off" "fast mean" "fast skew" "fast off"]
summary all [dict keys $registers]
summary port $port_registers
summary crossing $crossing_registers
if {[llength $crossing_registers] == 0 || [llength $port_registers] == 0} {
  utl::error FLW 985 "no port or crossing register found"
}
