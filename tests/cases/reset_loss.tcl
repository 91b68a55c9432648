# The irq_status[0] register of the synthesized netlist loses its reset. With idle inputs its
# next state equals its present state, so D is tied to its own output. irq_enable[0] resets to 1,
# so irq must then stay unknown.
lassign $argv source target
set file [open $source]
set text [read $file]
close $file

set pattern {\n\s*DFFHQN\w+ \\irq_status\[0\]\$_SDFF\w*\s+\([^;]*\);}
if {![regexp -indices $pattern $text range]} {
  error "no irq_status\[0\] register in $source"
}
set cell [string range $text {*}$range]
if {![regexp {\.QN\(([^)]*)\)} $cell -> output] || ![regsub {\.D\([^)]*\)} $cell ".D(~$output)" cell]} {
  error "irq_status\[0\] has no D or QN connection"
}
set text [string replace $text {*}$range $cell]

set file [open $target w]
puts -nonewline $file $text
close $file
puts "irq_status\[0\] holds its state: [string trim $cell]"
