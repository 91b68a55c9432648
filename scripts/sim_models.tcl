# The kit ships its cell models for RVT alone, so they are written again here once per flavour.
#
# For Icarus the kit models are kept whole, and register outputs get 20 ps so that a register
# behind a clock gate or a zero-delay clock tree never sees its neighbour's new value in the same
# edge. With the kit's register UDPs and no delay, a scan chain in Verilator moved by more than one
# flop in an edge, and with the delay its compile took six times as long. For Verilator the
# flip-flops are replaced by two-state models with nonblocking assignments.
proc write_cell_models {directory simulator} {
  set kit $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
  set sources [lsort [glob -nocomplain $kit/asap7sc7p5t_*.v]]
  if {[llength $sources] != 5 || ![file exists $kit/empty.v]} {
    error "cell models missing under $kit"
  }
  lappend sources $kit/empty.v

  set text ""
  foreach source $sources {
    set file [open $source]
    append text [read $file] \n
    close $file
  }

  if {$simulator eq "icarus"} {
    set delayed [regsub -all {\n(\s*)buf \((QN?), (int_fwire_IQN?)\);} $text "\n\\1buf #0.02 (\\2, \\3);" text]
    if {$delayed == 0} {
      error "no register outputs found in the cell models"
    }
  } else {
    set registers ""
    while {[regexp -indices {\nmodule ((DFFH|SDFH)\w+) \(} $text match name type]} {
      set begin [lindex $match 0]
      set finish [expr {[string first endmodule $text $begin] + [string length endmodule]}]
      set name [string range $text {*}$name]
      switch -glob $name {
        SDFH* {
          append registers "module $name (QN, D, SE, SI, CLK);\n  output reg QN;\n  input D, SE, SI, CLK;\n"
          append registers "  always @(posedge CLK) QN <= ~(SE ? SI : D);\nendmodule\n"
        }
        DFFHQN* {
          append registers "module $name (QN, D, CLK);\n  output reg QN;\n  input D, CLK;\n"
          append registers "  always @(posedge CLK) QN <= ~D;\nendmodule\n"
        }
        DFFHQ* {
          append registers "module $name (Q, D, CLK);\n  output reg Q;\n  input D, CLK;\n"
          append registers "  always @(posedge CLK) Q <= D;\nendmodule\n"
        }
        default {
          error "no register model for $name"
        }
      }
      set text [string replace $text $begin $finish]
    }
    if {$registers eq ""} {
      error "no registers found in the cell models"
    }
    append text "`timescale 1ns/10ps\n" $registers
  }

  file mkdir $directory
  set files {}
  foreach flavour {R L SL} {
    set name $directory/cells_$flavour.v
    set file [open $name w]
    puts $file [string map [list _ASAP7_75t_R _ASAP7_75t_$flavour] $text]
    close $file
    lappend files $name
  }
  return $files
}
