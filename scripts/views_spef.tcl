set views $::env(CSE_VIEWS)
set spef $views/bernina_cse_SS.spef

# timing groups on output pins in the kit's Liberty
suppress_message STA 1212

foreach lib $::env(CSE_LIBS) {
  read_liberty $lib
}
read_db $::env(CSE_ODB)

# parasitics
# The platform has one set of extraction rules, so the corners share one file.
if {$::env(CSE_PARASITICS) eq "estimated"} {
  source $::env(CSE_SET_RC)
  # clock wires on M5, as the flow estimates them
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(CSE_RCX_RULES)
  write_spef $spef
}

# The database keeps its modules, so OpenROAD writes hierarchical names with a / and escapes a /
# within a name of the top level (clkbuf_0_u_save_mover\/g_slot\[9\].slot_clk). The SPEF is put
# in the terms of the flat netlist instead, with every name whole: the escapes of / are dropped and
# | is declared as the divider.
exec sed -i -e {s#\\/#/#g} -e {0,/^\*DIVIDER \/$/s//*DIVIDER |/} $spef
if {[catch {exec grep -m1 -x {\*DIVIDER |} $spef}]} {
  utl::error FLW 1106 "$spef: no divider line to declare"
}
file copy -force $spef $views/bernina_cse_FF.spef
