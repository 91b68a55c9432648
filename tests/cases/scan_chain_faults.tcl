# chain 3 cut at its 50th flop, and the inputs of the 10th and 20th flops of chain 7 swapped
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {([string match BUF* $master] || [string match HB* $master]) && [$iterm isInputSignal]} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
    } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
    }
  }
  return $loads
}

proc chain_flops {chain count} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {[llength $flops] < $count} {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      error "chain $chain has [llength $next] flops after its flop [llength $flops]"
    }
    lappend flops [lindex $next 0]
    set net [[lindex $next 0] findITerm QN]
    set net [$net getNet]
  }
  return $flops
}

set cut [lindex [chain_flops 3 50] end]
[$cut findITerm SI] disconnect

set flops [chain_flops 7 20]
set first [[lindex $flops 9] findITerm SI]
set second [[lindex $flops 19] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
