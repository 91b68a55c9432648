# a restore slice turned to face west, a west pin moved to the east edge, a scan chain ending on a
# port register, a scan chain cut and the restore context moved to the west edge
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^u_restore_mover[./].*u_slice3[./]u_macro$} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

set die [$block getDieArea]
set pin [lindex [[$block findBTerm se_cmd_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set low [$box yMin]
set high [$box yMax]
set width [expr {[$box xMax] - [$box xMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $low [$die xMax] $high

# flops of each chain in order, through buffers
proc next_scan_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match BUF* $master_name] || [string match HB* $master_name]} {
      set found [next_scan_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    } elseif {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
  }
  return ""
}

proc chain_order {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  while {[set flop [next_scan_flop $net]] ne ""} {
    lappend order $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $order
}

proc fed_by_port {flop} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# the first scan flop is cut off its chain below, so both chains used here avoid it
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set cut_flop $inst
    break
  }
}

# The last flop of one chain and a port register inside another trade places.
set end_chain ""
set port_chain ""
for {set chain 0} {$chain < 16} {incr chain} {
  set order [chain_order $chain]
  if {$cut_flop in $order} {
    continue
  }
  if {$end_chain eq "" && ![fed_by_port [lindex $order end]]} {
    set end_chain $chain
    set last [lindex $order end]
    continue
  }
  if {$port_chain eq ""} {
    foreach flop [lrange $order 1 end-1] next [lrange $order 2 end] {
      if {$next ne "" && [fed_by_port $flop]} {
        set port_chain $chain
        set port_flop $flop
        set successor $next
        break
      }
    }
  }
}
if {$end_chain eq "" || $port_chain eq ""} {
  error "no chain end and port register to trade places"
}
set last_input [$last findITerm SI]
set port_input [$port_flop findITerm SI]
set last_net [$last_input getNet]
set port_net [$port_input getNet]
$last_input disconnect
$port_input disconnect
$last_input connect $port_net
$port_input connect $last_net
set successor_input [$successor findITerm SI]
$successor_input disconnect
$successor_input connect [[$last findITerm QN] getNet]
set scan_out [$block findBTerm "scan_out\[$end_chain\]"]
$scan_out disconnect
$scan_out connect [[$port_flop findITerm QN] getNet]

[$cut_flop findITerm SI] disconnect

set west [expr {[[$block getCoreArea] xMin] + 2 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {[string match u_restore_ctx* [$inst getName]]} {
    $inst setLocation $west [lindex [$inst getLocation] 1]
  }
}
