source [file join [file dirname [info script]] sim_models.tcl]

set root [file normalize [file join [file dirname [info script]] ..]]
set work [file normalize $::env(CSE_WORK)]
set threads [expr {[info exists ::env(CSE_THREADS)] ? $::env(CSE_THREADS) : 4}]
file mkdir $work
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

read_db $::env(CSE_ODB)
set block [ord::get_db_block]

# chains traced back from each scan output
set scan_flops 0
set instances [llength [$block getInsts]]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set chained {}
set expected {}
for {set chain 0} {$chain < 16} {incr chain} {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_out eq "NULL" || [$scan_out getNet] eq "NULL"} {
    fail "chain $chain: no scan_out\[$chain\] port"
    continue
  }
  set net [$scan_out getNet]
  set length 0
  set invert 0
  set start ""
  set problem ""
  set steps 0
  while {$problem eq ""} {
    if {[incr steps] > $instances} {
      set problem "the path from scan_out loops through buffers"
      break
    }
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      set start $port
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set problem "net [$net getName] has no driver"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      BUF* - HB* {
        set pin A
      }
      INV* {
        set pin A
        set invert [expr {!$invert}]
      }
      SDFH* {
        set pin SI
        set invert [expr {!$invert}]
        incr length
        if {[dict exists $chained [$inst getName]]} {
          set problem "[$inst getName] is already on chain [dict get $chained [$inst getName]]"
          break
        }
        dict set chained [$inst getName] $chain
      }
      default {
        set problem "[$inst getName] ($master) drives the chain"
        break
      }
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      set problem "[$inst getName] has no net on $pin"
    }
  }
  if {$problem ne ""} {
    fail "chain $chain: $problem, $length flops from scan_out"
  } elseif {$start ne "scan_in\[$chain\]"} {
    fail "chain $chain: starts at $start"
  } else {
    lappend expected [list $chain $length $invert]
    puts "chain $chain: $length scan flops, [expr {$invert ? {inverting} : {true}}]"
  }
}
if {[dict size $chained] != $scan_flops} {
  fail "coverage: [dict size $chained] of $scan_flops scan flops are on a chain"
} else {
  puts "coverage: $scan_flops scan flops on [llength $expected] chains"
}

# a faulty copy for the check on a bad input
if {[info exists ::env(CSE_MUTATE)] && $::env(CSE_MUTATE) ne ""} {
  source $::env(CSE_MUTATE)
}

set netlist $work/netlist.v
write_verilog $netlist
set file [open $work/chains.txt w]
foreach entry $expected {
  puts $file $entry
}
close $file

# shift through every chain
set models [write_cell_models $work/models verilator]
set macros [lsort [glob $root/rtl/macros/*.sv]]
set log $work/verilator.log
set started [clock seconds]
set command [list timeout 1800 verilator --binary --timing --top-module scan_shift_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  -j $threads --build-jobs $threads -MAKEFLAGS "OPT_FAST=-O1" \
  --Mdir $work/obj $root/scripts/scan_shift_tb.sv $netlist {*}$macros {*}$models]
if {[catch {exec {*}$command >& $log}]} {
  fail "compile: verilator stopped, see $log"
  puts [exec tail -20 $log]
  exit 1
}
puts "compile: [expr {[clock seconds] - $started}] s"

set started [clock seconds]
set log $work/shift.log
if {[catch {exec timeout 600 $work/obj/Vscan_shift_tb +chains=$work/chains.txt >& $log}]} {
  fail "simulation: stopped, see $log"
}
puts "simulation: [expr {[clock seconds] - $started}] s"

set file [open $log]
set passed 0
set summary 0
foreach line [split [read $file] \n] {
  if {[string match "PASS chain*" $line]} {
    incr passed
    puts $line
  } elseif {[string match FAIL* $line]} {
    incr failures
    puts $line
  } elseif {[string match "scan shift:*" $line]} {
    set summary 1
    puts $line
  }
}
close $file
if {!$summary || $passed != 16} {
  fail "simulation: $passed of 16 chains shifted"
}

if {$failures} {
  puts "scan_shift: FAIL, $failures failures"
  exit 1
}
puts "scan_shift: PASS, 16 chains"
exit 0
