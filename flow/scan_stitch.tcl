# Chain 15 holds the axi_clk flops and chains 0 to 14 share the clk flops in stripes from west
# to east, in the order of their pins on the south edge. Each chain runs north in the west half
# of its stripe and back south in the east half.
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

set domains {}
foreach clock {clk axi_clk} {
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend domains $clock $inst
    }
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set found [expr {[llength [dict get $domains clk]] + [llength [dict get $domains axi_clk]]}]
if {$found != $scan_flops} {
  utl::error FLW 940 "$found of $scan_flops scan flops are clocked by clk or axi_clk alone"
}

proc by_x {a b} {
  return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}
proc by_y {a b} {
  return [expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}]
}

set chains {}
set flops [lsort -command by_x [dict get $domains clk]]
set count [llength $flops]
for {set chain 0} {$chain < 15} {incr chain} {
  set stripe [lrange $flops [expr {$chain * $count / 15}] [expr {($chain + 1) * $count / 15 - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set north [lsort -command by_y [lrange $stripe 0 [expr {$half - 1}]]]
  set south [lsort -decreasing -command by_y [lrange $stripe $half end]]
  lappend chains [concat $north $south]
}
set axi_flops [lsort -command by_x [dict get $domains axi_clk]]
set half [expr {[llength $axi_flops] / 2}]
lappend chains [concat [lsort -command by_y [lrange $axi_flops 0 [expr {$half - 1}]]] \
  [lsort -decreasing -command by_y [lrange $axi_flops $half end]]]

proc port_buffer {name input output location} {
  upvar block block buffer_master master
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc pin_location {bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
  return [list $x $y]
}

source [file join [file dirname [info script]] scan_ends.tcl]

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
foreach order $chains {
  set order [end_on_internal_flop $order]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # scan input through a buffer at its pin
  set port_net [$scan_in getNet]
  set net [odb::dbNet_create $block "scan_in_buffered\[$chain\]"]
  port_buffer "scan_in_buffer_$chain" $port_net $net [pin_location $scan_in]

  foreach flop $order {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
    puts $report "$chain [$flop getName]"
  }

  # The RTL ties each scan output low. The tie goes and a buffer at the pin takes the chain end.
  set port_net [$scan_out getNet]
  set driver [$port_net getFirstOutput]
  set tie_net $port_net
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set tie_net [[$buffer findITerm A] getNet]
    set driver [$tie_net getFirstOutput]
  }
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 941 "scan_out\[$chain\] is not tied low ahead of stitching"
  }
  odb::dbInst_destroy [$driver getInst]
  if {$tie_net eq $port_net} {
    port_buffer "scan_out_buffer_$chain" $net $port_net [pin_location $scan_out]
  } else {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    odb::dbNet_destroy $tie_net
  }
  utl::info FLW 942 "chain $chain: [llength $order] flops"
  incr chain
}
close $report
