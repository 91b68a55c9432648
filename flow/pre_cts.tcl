# Clock wires are estimated on M5, where the trunk and branches run, instead of the platform's
# mean layer, which is more than twice as resistive.
set_wire_rc -clock -layer M5

# The tree builder gives the SRAMs a tree of their own, clocked well ahead of the registers they
# talk to. Their clock pins are therefore taken off the clock here and hung on the register tree
# once it is built (flow/post_cts.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend ::sram_clock_pins $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}
utl::info FLW 970 "[expr {[llength $::sram_clock_pins] / 2}] SRAM clock pins taken off the clock ahead of the tree"
