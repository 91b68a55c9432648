# Over the datapath bands the macros block M2 to M4, so M6 carries every horizontal crossing
# (design review row DR-10). Its margin for the detailed router is lowered there to fit them.
set_global_routing_layer_adjustment M6 0.10

# The double-spacing rule is kept on the trunk and branches of each clock and taken off the nets
# below the clock gates. Those are the short nets of the 721 gated trees, mostly in the save mover,
# where with the rule kept the global route of run closure3's tree still overflowed after its
# iterations and then dropped the rule net by net (GRT-0273).
proc below_gate {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return 0
    }
    set net $input
  }
  return 0
}

set ndr_kept 0
set ndr_taken 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  if {[below_gate $net]} {
    $net setNonDefaultRule NULL
    incr ndr_taken
  } else {
    incr ndr_kept
  }
}
utl::info FLW 975 "non-default rule kept on $ndr_kept clock nets and taken off $ndr_taken below the gates"

# incremental routes end with the overflow that the main route keeps
if {$::env(CSE_ALLOW_OVERFLOW)} {
  rename global_route cse_global_route
  proc global_route {args} {
    if {"-end_incremental" in $args} {
      lappend args -allow_congestion
    }
    cse_global_route {*}$args
  }
}
