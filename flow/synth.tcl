# Memories are mapped word by word before each synth call of the stock script. Inside synth,
# opt_mem_widen joins the words of an array such as in_flight into a few wide words, and the flops
# are then numbered by the wide word instead of by array index and bit as in the RTL. The stock
# memory report (mem.json) lists no memories as a result.
# The yosys -import of the stock preamble skips commands that exist, so this proc stays in place.
proc synth {args} {
  yosys memory -nowiden -nordff
  yosys synth {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
