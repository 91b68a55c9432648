# The tree builder balances each clock on its own, and the axi_clk tree of about a hundred registers
# comes out several hundred ps shorter than the clk tree. A chain of buffers at the axi_clk root
# delays it to the mean latency of the clk registers that exchange data with axi_clk registers.
proc crossing_registers {launch capture} {
  set registers {}
  foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set registers [file dirname [get_full_name [get_property $path startpoint]]] $launch
    dict set registers [file dirname [get_full_name [get_property $path endpoint]]] $capture
  }
  return $registers
}

proc clock_pin_latency {cell clock} {
  set clock_pin [get_pins -quiet $cell/CLK]
  if {[llength $clock_pin] == 0} {
    return {}
  }
  set source [expr {$clock eq "axi_clk" ? $::axi_source_latency : 0.0}]
  return [expr {[get_property $clock_pin arrival_max_rise] - $source}]
}

proc crossing_latencies {} {
  estimate_parasitics -placement
  set latencies {clk {} axi_clk {}}
  set registers [dict merge [crossing_registers axi_clk clk] [crossing_registers clk axi_clk]]
  dict for {cell clock} $registers {
    dict lappend latencies $clock {*}[clock_pin_latency $cell $clock]
  }
  set means {}
  foreach clock {clk axi_clk} {
    set values [dict get $latencies $clock]
    if {[llength $values] == 0} {
      utl::error FLW 980 "no $clock register crosses to the other clock"
    }
    dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  utl::info FLW 981 [format "crossing registers: %d on clk at %.1f ps, %d on axi_clk at %.1f ps" \
    [llength [dict get $latencies clk]] [dict get $means clk] \
    [llength [dict get $latencies axi_clk]] [dict get $means axi_clk]]
  return $means
}

proc add_root_delay {count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::axi_delay_cell]
  set root [$block findNet axi_clk]
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set port_box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
  set x [$port_box xMin]
  set y [expr {[$port_box yMin] - 2000}]
  set input $root
  for {set stage 0} {$stage < $count} {incr stage} {
    set index [incr ::axi_delay_stages]
    set buffer [odb::dbInst_create $block $master axi_clk_delay_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block axi_clk_delay_net_$index]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    set input $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
}

set ::axi_source_latency 0.0
set ::axi_delay_stages 0
set ::axi_delay_cell BUFx4_ASAP7_75t_L
set trial_stages 8

set before [crossing_latencies]
add_root_delay $trial_stages
set after [crossing_latencies]
set stage_delay [expr {([dict get $after axi_clk] - [dict get $before axi_clk]) / $trial_stages}]
set missing [expr {[dict get $after clk] - [dict get $after axi_clk]}]
set stages [expr {max(0, int(round($missing / $stage_delay)))}]
utl::info FLW 982 [format "%.1f ps a stage, %d more stages for %.1f ps" $stage_delay $stages $missing]
add_root_delay $stages
set balanced [crossing_latencies]
utl::info FLW 983 [format "axi_clk root delayed by %d stages, %.1f ps from clk at the crossing registers" \
  [expr {$trial_stages + $stages}] [expr {[dict get $balanced axi_clk] - [dict get $balanced clk]}]]
