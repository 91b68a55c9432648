source [file join [file dirname [info script]] sim_models.tcl]

set root [file normalize [file join [file dirname [info script]] ..]]
set work [file normalize $::env(CSE_WORK)]
file mkdir $work
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# netlist as given, or written from a database
if {[info exists ::env(CSE_ODB)] && $::env(CSE_ODB) ne ""} {
  read_db $::env(CSE_ODB)
  set netlist $work/netlist.v
  write_verilog $netlist
} else {
  set netlist [file normalize $::env(CSE_NETLIST)]
}
if {![file exists $netlist]} {
  fail "netlist: no file $netlist"
  exit 1
}
puts "netlist: $netlist"

set models [write_cell_models $work/models icarus]
set macros [lsort [glob $root/rtl/macros/*.sv]]
set log $work/iverilog.log
set started [clock seconds]
if {[catch {exec timeout 1200 iverilog -g2012 -o $work/xcheck.vvp -s xcheck_tb \
    $root/scripts/xcheck_tb.sv $netlist {*}$macros {*}$models >& $log}]} {
  fail "compile: iverilog stopped, see $log"
  puts [exec tail -20 $log]
  exit 1
}
puts "compile: [expr {[clock seconds] - $started}] s"

set started [clock seconds]
set log $work/xcheck.log
if {[catch {exec timeout 1200 vvp -n $work/xcheck.vvp >& $log}]} {
  fail "simulation: stopped, see $log"
}
puts "simulation: [expr {[clock seconds] - $started}] s"

set file [open $log]
set passed 0
set cycles 0
foreach line [split [read $file] \n] {
  if {[string match PASS* $line]} {
    incr passed
    puts $line
  } elseif {[string match FAIL* $line]} {
    incr failures
    puts $line
  } elseif {[regexp {^four-state run: (\d+) core cycles} $line -> cycles] ||
            [regexp {^(read|write|credit) } $line]} {
    puts $line
  }
}
close $file
if {$cycles == 0 || $passed == 0} {
  fail "simulation: empty run, $cycles cycles and $passed signals passed"
}

if {$failures} {
  puts "xcheck: FAIL, $failures failures"
  exit 1
}
puts "xcheck: PASS, $passed control outputs known after reset"
exit 0
